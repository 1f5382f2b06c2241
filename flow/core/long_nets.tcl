# LONG NETS
# Lists the signal nets whose pins span more than a length, by the half
# perimeter of the box around their pins and ports on the placed cells.
# Across the top such nets cross channels and tiles; over the tiles only
# M6 and M7 are open to them, and on the lower layers their resistance sets
# the loop's and the scan inputs' wire delay.

# Nets longer than about five channel widths, on M4 to M7: the channels
# carry M4 and M5 as well, the tiles leave M6 and M7.
set ::long_net_um 60
set ::long_net_layers M4-M7

proc long_signal_nets { min_um } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set long {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      # The pin's own place where it has shapes (the tiles' pins lie on
      # their edges), else the cell's centre.
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        set box [[$iterm getInst] getBBox]
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    if { [llength $xs] < 2 } {
      continue
    }
    set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
    if { $span > $min_um } {
      lappend long [$net getName]
    }
  }
  return $long
}

# TILE SCAN NETS
# Every tile has all its scan pins on its south edge, so the 96 tile chains'
# nets from and to the scan ports on the west edge run east along the south
# channel, the north channel has none. Through the south channel under
# u_tile4, where the route was left with markers, 80 of the about 740 nets
# that cross it were such nets. They are timed only in the test modes, with
# a phase period of 10 ns. M6 and M7 carry them over the tiles, so that they
# leave the channel's M4 to the loop.
set ::tile_scan_layers M6-M7

proc tile_scan_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [string match scan_* [[$iterm getMTerm] getName]] } {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

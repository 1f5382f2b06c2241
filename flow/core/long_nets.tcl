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

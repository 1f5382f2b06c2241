# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, the mean of all layers, but
# the trees run on M5 and above at 19 ohm/um or less.
set_wire_rc -clock -layer M5

# CORE BIN TAPS
# The blockages that kept the bins' sites free go, and each bin gets a tap
# that drives the core registers placed nearest to it, a chain of delay
# buffers in front of the tap (shortened later by clock_tune.tcl), and a
# feed from the root: one hub for the south bins, one for the north bins
# and one for the vertical channels, all driven by one arm at the root. The
# tree builder then makes the leaf trees below the taps alone.
source [file join [file dirname [info script]] clock_bins.tcl]
source [file join [file dirname [info script]] legal_sites.tcl]
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
set tap_cell $::env(CLOCK_TAP_CELL)
set branch_cell $::env(CLOCK_BRANCH_CELL)
set delay_cell $::env(CLOCK_DELAY_CELL)

set tile [[$::block findInst u_tile0] getBBox]
lassign [bin_box 0 0] bin_x0 bin_y0 bin_x1 bin_y1
set bins {}
set counts {}
foreach blockage [$::block getBlockages] {
  set box [$blockage getBBox]
  if { [$box dx] != $bin_x1 - $bin_x0 || [$box dy] != $bin_y1 - $bin_y0 } {
    continue
  }
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]
  if { $y * $::dbu < [$tile yMin] } {
    set group south
  } elseif { $y * $::dbu > [$tile yMax] } {
    set group north
  } else {
    set group channel
  }
  set index [expr { [dict exists $counts $group] ? [dict get $counts $group] : 0 }]
  dict set counts $group [expr { $index + 1 }]
  lappend bins [list clk_tap_$group$index $x $y]
  odb::dbBlockage_destroy $blockage
}
if { [llength $bins] == 0 } {
  utl::error FLW 1222 "No clock bin blockages."
}
fixed_spans

proc pin_of { iterm } {
  return [get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"]
}

proc new_buffer { cell name loads x y } {
  set inst [$::block findInst [get_full_name [insert_buffer -buffer_cell $cell -load_pins $loads \
    -location [list $x $y] -buffer_name $name -net_name $name]]]
  $inst rename $name
  [[$inst findITerm Y] getNet] rename $name
  fix_at $inst $x $y
  return $name
}

# Registers by nearest bin
set mux_net [[[$::block findInst u_clk_mux0.u_select_ao] findITerm Y] getNet]
set members {}
foreach iterm [$mux_net getITerms] {
  set inst [$iterm getInst]
  if { ![$iterm isInputSignal] || [$inst isBlock] || [string match clk_* [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  foreach bin $bins {
    lassign $bin name bin_x bin_y
    set distance [expr { abs($x / double($::dbu) - $bin_x) + abs($y / double($::dbu) - $bin_y) }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $name]
    }
  }
  dict lappend members [lindex $best 1] [pin_of $iterm]
}

# A bin with more registers than CLOCK_BIN_REGISTERS gets two taps, each
# for the registers on its side of the bin's middle, in the bin's kept
# sites: on the ninth placement the four west bins of 345 to 390 registers
# held every clock pin over the slew limit.
proc register_x { pin } {
  lassign [[$::block findInst [get_full_name [get_property $pin instance]]] getLocation] x y
  return $x
}

set parts {}
foreach bin $bins {
  lassign $bin name x y
  if { ![dict exists $members $name] } {
    continue
  }
  set pins [dict get $members $name]
  if { [llength $pins] <= $::env(CLOCK_BIN_REGISTERS) } {
    lappend parts [list $name $x $y $pins]
    continue
  }
  set sorted [lsort -integer -command { apply { {a b} { expr { [register_x $a] - [register_x $b] } } } } $pins]
  set half [expr { [llength $sorted] / 2 }]
  lappend parts [list ${name}_0 $x $y [lrange $sorted 0 [expr { $half - 1 }]]]
  lappend parts [list ${name}_1 $x $y [lrange $sorted $half end]]
}

set heads {}
set taps {}
foreach part $parts {
  lassign $part name x y pins
  new_buffer $tap_cell $name $pins $x $y
  set loads [get_pins $name/A]
  for { set k [expr { $::env(CLOCK_CORE_DELAYS) - 1 }] } { $k >= 0 } { incr k -1 } {
    new_buffer $delay_cell ${name}_delay_$k $loads $x $y
    set loads [get_pins ${name}_delay_$k/A]
  }
  set group [regsub {[0-9_]+$} [string range $name 8 end] ""]
  dict lappend heads $group [list $loads $x $y]
  lappend taps $name
  puts [format "Bin %s: %d registers at %.1f %.1f um" $name [llength $pins] $x $y]
}

set root [[$::block findInst u_clk_mux0.u_select_ao] getBBox]
set root_x [expr { [$root xMin] / double($::dbu) }]
set root_y [expr { [$root yMax] / double($::dbu) + 0.5 }]
set hubs {}
dict for {group entries} $heads {
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  lappend hubs [get_pins [new_buffer $branch_cell clk_hub_$group [concat {*}[lmap entry $entries { lindex $entry 0 }]] $x $y]/A]
}
new_buffer $branch_cell clk_tap_core_arm [concat {*}$hubs] $root_x $root_y
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[concat $taps clk_tap_apb]}"
puts "Core clock: [llength $taps] bin taps, hubs [dict keys $heads]"

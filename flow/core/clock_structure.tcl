# CLOCK STRUCTURE
# Built and fixed before global placement, so that the placer leaves its
# sites free. The tree builder then makes only the leaf trees below the taps
# of the top's registers (CTS_ARGS -clk_nets). The clk, pclk and
# test_clk trunks run from the west pins along the south channel to the root
# at the middle of the strip (flow/core/clock_cells.tcl). Each clock mux
# drives a branch of the same buffer stages over the same wire length to a
# split point between its two tiles, and from there a tap at each tile's
# clock pin. The branch of u_clk_mux0 also feeds the tap of the top's
# clk registers, and u_pclk_mux the tap of the APB registers. Those two taps
# get their delay once their leaf trees stand (flow/core/clock_tune.tcl), so
# that the top's registers clock with the tiles' flops.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set trunk_cell $::env(CLOCK_TRUNK_CELL)
set branch_cell $::env(CLOCK_BRANCH_CELL)
set tap_cell $::env(CLOCK_TAP_CELL)
set delay_cell $::env(CLOCK_DELAY_CELL)
set segment_um $::env(CLOCK_SEGMENT_UM)

# The flow sources this file inside a procedure, so the procedures below
# read their settings from global copies.
set ::block $block
set ::dbu $dbu
set ::site_width $site_width
set ::tap_cell $tap_cell

proc plain_name { name } {
  return [string map {\\ ""} $name]
}

proc um { value } {
  return [expr { double($value) / $::dbu }]
}

# The net on an instance pin, by the netlist's name of the instance.
proc pin_net { inst_name pin_name } {
  set inst [$::block findInst $inst_name]
  if { $inst == "NULL" } {
    utl::error FLW 1201 "No instance $inst_name."
  }
  set net [[$inst findITerm $pin_name] getNet]
  if { $net == "NULL" } {
    utl::error FLW 1202 "Nothing on $inst_name/$pin_name."
  }
  return $net
}

# Input pins that a net drives, as STA pins.
proc net_loads { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend pins [get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# One buffer in front of the given loads, with exact names for the cell and
# its output net, at a point in microns.
proc clock_buffer { cell name loads x y } {
  set inst [get_full_name [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name $name]]
  set db_inst [$::block findInst $inst]
  $db_inst rename $name
  [[$db_inst findITerm Y] getNet] rename $name
  fix_at $db_inst $x $y
  return $name
}

source [file join [file dirname [info script]] legal_sites.tcl]
fixed_spans

# Points at equal steps along a polyline, from its far end back to its
# start, the start itself left out.
proc chain_points { polyline count } {
  set length 0.0
  set legs {}
  set points {}
  for { set i 0 } { $i + 3 < [llength $polyline] } { incr i 2 } {
    lassign [lrange $polyline $i [expr { $i + 3 }]] x0 y0 x1 y1
    set leg [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    lappend legs [list $x0 $y0 $x1 $y1 $length $leg]
    set length [expr { $length + $leg }]
  }
  for { set k 1 } { $k <= $count } { incr k } {
    set at [expr { $length * $k / $count }]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 start size
      if { $at <= $start + $size + 1e-6 } {
        set fraction [expr { $size > 0 ? ($at - $start) / $size : 0.0 }]
        lappend points [list [expr { $x0 + ($x1 - $x0) * $fraction }] [expr { $y0 + ($y1 - $y0) * $fraction }]]
        break
      }
    }
  }
  return [lreverse $points]
}

# A chain of buffers from a source to loads, one buffer at each point (load
# end first). Returns the names, load end first.
proc clock_chain { cell prefix loads points } {
  set names {}
  set index [llength $points]
  foreach point $points {
    incr index -1
    set name ${prefix}_$index
    clock_buffer $cell $name $loads {*}$point
    set loads [get_pins $name/A]
    lappend names $name
  }
  return $names
}

set tile3 [[$block findInst u_tile3] getBBox]
set tile4 [[$block findInst u_tile4] getBBox]
set root_x [um [expr { ([$tile3 xMax] + [$tile4 xMin]) / 2 }]]
set root_y [um [expr { [$core yMin] + ($::env(PORT_BUFFER_ROWS) + 4) * $row_height }]]
set west_x [um [expr { ([$core xMin] + [[[$block findInst u_tile0] getBBox] xMin]) / 2 }]]

# TRUNKS
# Each clock pin on the west edge feeds a chain of buffers down the west
# channel and along the south channel to the root.
foreach port {clk pclk test_clk} {
  set term [$block findBTerm $port]
  set net [$term getNet]
  set box [$term getBBox]
  set port_y [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set line [list 0.0 $port_y $west_x $port_y $west_x $root_y $root_x $root_y]
  set length [expr { $west_x + abs($port_y - $root_y) + $root_x - $west_x }]
  set count [expr { max(1, int(ceil($length / $segment_um))) }]
  set names [clock_chain $trunk_cell ${port}_trunk [net_loads $net] [chain_points $line $count]]
  puts [format "Trunk %s: %d buffers over %.1f um" $port [llength $names] $length]
}

# TILE TAPS
# A tap just outside each tile, beside its clock pin.
set tap_y [expr { [um [$tile3 yMin]] - 2 * [um $row_height] }]
set tile_pin_x {}
for { set tile 0 } { $tile < 8 } { incr tile } {
  set box [[[$block findInst u_tile$tile] findITerm clk] getBBox]
  dict set tile_pin_x $tile [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
}

# BRANCHES
# Each branch has the same number of stages and runs the same length from
# the root to its split point. The two inner pairs are closer to the root,
# so their branch first runs away from its tiles and turns back at a
# buffer.
set splits {}
set longest 0.0
for { set group 0 } { $group < 4 } { incr group } {
  set split_x [expr { ([dict get $tile_pin_x [expr { 2 * $group }]] + [dict get $tile_pin_x [expr { 2 * $group + 1 }]]) / 2 }]
  dict set splits $group $split_x
  set longest [expr { max($longest, abs($split_x - $root_x)) }]
}
set stages [expr { max(2, int(ceil($longest / $segment_um))) }]
for { set group 0 } { $group < 4 } { incr group } {
  set split_x [dict get $splits $group]
  set mux_net [pin_net u_clk_mux$group.u_select_ao Y]
  set taps {}
  foreach tile [list [expr { 2 * $group }] [expr { 2 * $group + 1 }]] {
    lappend taps [clock_buffer $tap_cell clk_tap_tile$tile [get_pins u_tile$tile/clk] [dict get $tile_pin_x $tile] $tap_y]
  }
  set loads [concat {*}[lmap tap $taps { get_pins $tap/A }]]
  clock_buffer $branch_cell clk_split$group $loads $split_x $tap_y
  set direct [expr { abs($split_x - $root_x) }]
  set away [expr { ($longest - $direct) / 2 }]
  set sign [expr { $split_x < $root_x ? -1 : 1 }]
  if { $away > $segment_um / 4 } {
    set turn_x [expr { $root_x - $sign * $away }]
    set outward [list [list $turn_x $root_y]]
    set back [chain_points [list $turn_x $root_y $split_x $tap_y] [expr { $stages - 1 }]]
    set points [concat [lrange $back 1 end] $outward]
  } else {
    set points [lrange [chain_points [list $root_x $root_y $split_x $root_y $split_x $tap_y] $stages] 1 end]
  }
  set names [clock_chain $branch_cell clk_branch$group [get_pins clk_split$group/A] $points]
  puts [format "Branch %d: %d buffers and a split at x %.1f um, %.1f um from the root" $group \
    [expr { [llength $names] + 1 }] $split_x $direct]
}

# SCAN ENABLE RETIMING
# The retiming flop of each phase clocks from its tiles' tap through a
# chain of delay buffers, longer than its tiles' insertion delay needs, that
# clock_tune.tcl shortens to it. The chain's sites are taken now, so that
# the tuning moves no other cell.
for { set group 0 } { $group < 4 } { incr group } {
  set flop ""
  foreach inst [$block getInsts] {
    if { [string match "u_scan_en_retime$group.*" [plain_name [$inst getName]]] && [string match *DFF* [[$inst getMaster] getName]] } {
      set flop $inst
    }
  }
  if { $flop == "" } {
    utl::error FLW 1204 "No scan enable retiming flop for phase $group."
  }
  set tile [expr { 2 * $group }]
  set clock_pin [$flop findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [$block findNet clk_tap_tile$tile]
  set x [dict get $tile_pin_x $tile]
  fix_at $flop [expr { $x + 2.0 }] [expr { $tap_y - [um $row_height] }]
  set points [lrepeat $::env(CLOCK_RETIME_DELAYS) [list [expr { $x + 2.0 }] $tap_y]]
  clock_chain $delay_cell scan_en_retime${group}_delay [get_pins "[get_full_name [get_cells [$flop getName]]]/CLK"] $points
}

# APB REGISTER TAP
# The APB registers on pclk hang from one tap in the APB region, fed from
# the root through an arm and a chain of delay buffers, which
# clock_tune.tcl shortens as for the retiming flops.
proc register_tap { name source_net x y } {
  set loads {}
  foreach iterm [$source_net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [$inst isBlock] || [string match clk_* [$inst getName]] } {
      continue
    }
    lappend loads [get_pins "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]
  }
  if { ![llength $loads] } {
    utl::error FLW 1203 "No registers for tap $name."
  }
  clock_buffer $::tap_cell $name $loads $x $y
  puts [format "Tap %s: %d loads at %.1f %.1f um" $name [llength $loads] $x $y]
}

set apb_region [$block findRegion apb]
if { $apb_region == "NULL" } {
  utl::error FLW 1206 "No APB region."
}
set apb_box [lindex [$apb_region getBoundaries] end]
register_tap clk_tap_apb [pin_net u_pclk_mux.u_select_ao Y] \
  [um [expr { ([$apb_box xMin] + [$apb_box xMax]) / 2 }]] [um [expr { ([$apb_box yMin] + [$apb_box yMax]) / 2 }]]
set box [[$block findInst clk_tap_apb] getBBox]
set names [clock_chain $delay_cell clk_tap_apb_delay [get_pins clk_tap_apb/A] \
  [lrepeat $::env(CLOCK_APB_DELAYS) [list [um [$box xMin]] [um [$box yMin]]]]]
clock_buffer $branch_cell clk_tap_apb_arm [get_pins [lindex $names end]/A] $root_x $root_y

# CORE BINS
# The sites of each bin's tap and delay chain are kept free by a placement
# blockage, moved along its row until it covers no fixed cell, which
# flow/core/pre_cts.tcl finds by its size and takes away when it builds
# them.
source [file join [file dirname [info script]] clock_bins.tcl]
set bins [core_bins]
set fixed_boxes {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] && ![$inst isBlock] } {
    lappend fixed_boxes [$inst getBBox]
  }
}
foreach bin $bins {
  lassign $bin name x y
  set placed 0
  foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10} {
    lassign [bin_box [expr { $x + $shift }] $y] x0 y0 x1 y1
    set clear 1
    foreach box $fixed_boxes {
      if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
        set clear 0
        break
      }
    }
    if { $clear } {
      odb::dbBlockage_create $block $x0 $y0 $x1 $y1
      set placed 1
      break
    }
  }
  if { !$placed } {
    utl::error FLW 1207 "No free sites for clock bin $name."
  }
}
puts "Clock structure built; [llength $bins] core bins kept free"

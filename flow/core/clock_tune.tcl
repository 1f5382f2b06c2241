# CLOCK TAP DELAYS
# The tiles' flops clock at their pin's arrival plus the insertion delay of
# their own tree (from the tile's timing view), the top's registers at their
# tap plus the leaf tree below it. The delay chains in front of the top's
# taps, and of each scan enable retiming flop, are shortened until those
# registers clock with the tiles' flops: the core tap with the mean of all
# eight tiles, the APB tap at the core's latency on its own clock (the
# trunks are alike, and in test mode both pass phase 0), and each retiming
# flop with its two tiles.
# Run at one corner a session. With APPLY=0 the session only reports.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)
set ::clock_tree_built 1
source $::env(FUNC_SDC)
source $::env(SET_RC)
estimate_parasitics -placement
source [file join [file dirname [info script]] tile_insertion.tcl]

set block [ord::get_db_block]
set ::block $block

set tolerance $::env(TOLERANCE)
set apply $::env(APPLY)

proc late { pin } {
  return [get_property $pin arrival_max_rise]
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# TILE FLOPS
set tile_flops {}
foreach tile {0 1 2 3 4 5 6 7} {
  set cell [get_cells u_tile$tile]
  set pin [get_pins u_tile$tile/clk]
  set file [get_property [get_property $cell liberty_cell] filename]
  set tables [view_tables $file clk]
  dict set tile_flops $tile [expr { [late $pin] + [look_up [dict get $tables max] [get_property $pin slew_max_rise]] }]
  puts [format "u_tile%d: pin %.1f ps, flops %.1f ps" $tile [late $pin] [dict get $tile_flops $tile]]
}
set tiles_mean [mean [dict values $tile_flops]]

# TOP REGISTER GROUPS
# The register clock pins below a tap, through the buffers of its leaf tree.
proc tree_sinks { tap } {
  set sinks {}
  set nets [list [[[$::block findInst $tap] findITerm Y] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if { [[$inst getMaster] isSequential] || $output == "NULL" || [$output getNet] == "NULL" } {
        lappend sinks [get_pins "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]
      } else {
        lappend nets [$output getNet]
      }
    }
  }
  return $sinks
}

proc group_mean { pins } {
  return [mean [lmap pin $pins { late $pin }]]
}

# A delay buffer is taken out by joining its loads to its input net.
proc bypass { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# The chain of delay buffers in front of a pin (named PREFIX_delay_N, from
# clock_structure.tcl) loses one buffer at a time, from the load end, while
# the latency that measure gives lies further above the target than half a
# buffer's delay.
proc shorten { name load_pin measure target } {
  set removed 0
  set now [{*}$measure]
  set step 0.0
  while { $::apply && $now > $target + max($::tolerance, $step / 2) } {
    set driver ""
    foreach iterm [[[$::block findITerm [get_full_name $load_pin]] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![string match ${name}_delay_* [$driver getName]] } {
      break
    }
    bypass $driver
    incr removed
    estimate_parasitics -placement
    set before $now
    set now [{*}$measure]
    set step [expr { $before - $now }]
  }
  set left 0
  foreach inst [$::block getInsts] {
    if { [string match ${name}_delay_* [$inst getName]] } {
      incr left
    }
  }
  if { $now < $target - $::tolerance - $step } {
    utl::warn FLW 1211 [format "%s: %.1f ps against %.1f ps with %d buffers left" $name $now $target $left]
  }
  puts [format "%s: %d delay buffers taken out, %d left, %.1f ps against %.1f ps" $name $removed $left $now $target]
}

set core_taps {}
foreach inst [$block getInsts] {
  if { [regexp {^clk_tap_(south|north|channel)[0-9_]+$} [$inst getName]] } {
    lappend core_taps [$inst getName]
  }
}
if { ![llength $core_taps] } {
  utl::error FLW 1213 "No core bin taps."
}
# A bin's delay buffers, from the load end, then take whichever of the trim
# cells brings the bin nearest its target, one buffer at a time.
proc trim { name measure target } {
  if { !$::apply } {
    return
  }
  set chain [lsort -decreasing -dictionary [lmap inst [$::block getInsts] {
    expr { [string match ${name}_delay_* [$inst getName]] ? [$inst getName] : [continue] }
  }]]
  set before [{*}$measure]
  set now $before
  foreach inst_name [lrange $chain 0 1] {
    set inst [$::block findInst $inst_name]
    set best [list [expr { abs($now - $target) }] [[$inst getMaster] getName]]
    set width [[$inst getMaster] getWidth]
    foreach cell $::env(CLOCK_TRIM_CELLS) {
      set master [[ord::get_db] findMaster $cell]
      if { [$master getWidth] > $width } {
        continue
      }
      $inst swapMaster $master
      estimate_parasitics -placement
      set error [expr { abs([{*}$measure] - $target) }]
      if { $error < [lindex $best 0] } {
        set best [list $error $cell]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    estimate_parasitics -placement
    set now [{*}$measure]
  }
  puts [format "%s: trimmed from %.1f to %.1f ps against %.1f ps" $name $before $now $target]
}

set core_pins {}
foreach tap [lsort $core_taps] {
  set pins [tree_sinks $tap]
  shorten $tap [get_pins $tap/A] [list group_mean $pins] $tiles_mean
  trim $tap [list group_mean $pins] $tiles_mean
  lappend core_pins {*}$pins
}
set core_mean [group_mean $core_pins]
set apb_pins [tree_sinks clk_tap_apb]
shorten clk_tap_apb [get_pins clk_tap_apb/A] [list group_mean $apb_pins] $core_mean

# SCAN ENABLE RETIMING FLOPS
foreach group {0 1 2 3} {
  set pin [get_pins -of_objects [get_cells -hierarchical u_scan_en_retime$group*] -filter "is_register_clock == 1"]
  if { [llength $pin] != 1 } {
    utl::error FLW 1212 "Phase $group has [llength $pin] retiming flop clock pins."
  }
  set target [expr { ([dict get $tile_flops [expr { 2 * $group }]] + [dict get $tile_flops [expr { 2 * $group + 1 }]]) / 2 }]
  shorten scan_en_retime$group $pin [list late $pin] $target
}

# SUMMARY
set spread [lmap pin $core_pins { late $pin }]
puts [format "Clock tune: tiles' flops %.1f ps (%.1f to %.1f); core registers mean %.1f (%.1f to %.1f); APB registers %.1f" \
  $tiles_mean [tcl::mathfunc::min {*}[dict values $tile_flops]] [tcl::mathfunc::max {*}[dict values $tile_flops]] \
  [group_mean $core_pins] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] [group_mean $apb_pins]]

if { $apply } {
  write_db $::env(DB_OUT)
}

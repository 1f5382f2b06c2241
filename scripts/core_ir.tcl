set out_dir $::env(OUT_DIR)
set supply $::env(SUPPLY)
file mkdir $out_dir

# LAYOUT
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set layout $::env(LAYOUT)
if {[file extension $layout] eq ".def"} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc $::env(SDC)

source $::env(SET_RC)
estimate_parasitics -placement

# The platform gives M8 and M9 no resistance, and the grid analysis stops
# on such a layer (PSM-0021), so they get the values of the kit's
# extraction rules.
foreach {layer resistance} $::env(LAYER_RESISTANCE) {
  set_layer_rc -layer $layer -resistance $resistance
}

# SUPPLY CONNECTIONS
# A cell whose supply pin is on no net would draw nothing from the grid.
proc unconnected_supply_pins {block} {
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}
if {[unconnected_supply_pins $block]} {
  global_connect
  set left [unconnected_supply_pins $block]
  if {$left} {
    utl::error FLW 974 "$left supply pins stay on no net after global_connect."
  }
}

# FULL LOAD
# Without the workload's activities, every input and register output
# toggles at one rate, which is scaled until the top's own cells draw the
# full-load power given. The clock nets keep their clocks' activity. The
# nets that the tiles drive are left out, because the tiles' own power
# covers them.
proc top_power {} {
  set groups [sta::design_power [sta::cmd_corner]]
  return [expr {[lindex $groups 3] - [lindex $groups 19]}]
}

set target_w $::env(TOP_POWER_W)
set activity 0.2
for {set round 0} {$round < 4} {incr round} {
  set_power_activity -input -activity $activity
  set_power_activity -pins [all_registers -output_pins] -activity $activity
  set top_w [top_power]
  puts [format "core_ir: activity %.4f gives %.3f mW" $activity [expr {$top_w * 1e3}]]
  if {abs($top_w - $target_w) < 0.005 * $target_w} {
    break
  }
  set activity [expr {$activity * $target_w / $top_w}]
}
if {abs($top_w - $target_w) >= 0.005 * $target_w} {
  utl::error FLW 970 "The top's cells draw [expr {$top_w * 1e3}] mW, not the [expr {$target_w * 1e3}] mW asked for."
}
report_power

# TILES
set tile_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TILE_MASTER)} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(TILE_POWER_W)
    incr tile_count
  }
}
if {!$tile_count} {
  utl::error FLW 971 "No instance of $::env(TILE_MASTER) in the layout."
}

# IR ANALYSIS
# A source that lies off its net would be taken to a nearby node of the
# net, so every feed point must be on a strap of its own net.
set source_layer [[$block getTech] findLayer $::env(SOURCE_LAYER)]
set voltage_files {}
foreach {net voltage sources} [list $::env(POWER_NET) $supply $::env(POWER_SOURCES) \
                                    $::env(GROUND_NET) 0.0 $::env(GROUND_SOURCES)] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] == $source_layer} {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set channel [open $sources]
  set points 0
  set off 0
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign [split $line ,] x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    incr points
    set on_strap 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set on_strap 1
        break
      }
    }
    incr off [expr {!$on_strap}]
  }
  close $channel
  if {!$points || $off} {
    utl::error FLW 972 "$off of $points sources of $net lie on no $::env(SOURCE_LAYER) strap of the net."
  }

  set_pdnsim_net_voltage -net $net -voltage $voltage
  set csv [file join $out_dir $net.csv]
  file delete $csv
  analyze_power_grid -net $net -vsrc $sources -voltage_file $csv -error_file [file join $out_dir $net.errors]
  if {![file exists $csv]} {
    utl::error FLW 973 "The grid analysis of $net wrote no voltages."
  }
  lappend voltage_files "\"$net\": \"$csv\""
}

# SUMMARY
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TILE_MASTER)} {
    set box [$inst getBBox]
    lappend tiles [format {{"instance": "%s", "box": [%.3f, %.3f, %.3f, %.3f]}} [$inst getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set channel [open [file join $out_dir summary.json] w]
puts $channel [format {{"layout": "%s", "supply": %s, "activity": %.4f, "top_power_w": %.6g, "tile_power_w": %s, "tiles": [%s], "voltages": {%s}}} \
  $layout $supply $activity $top_w $::env(TILE_POWER_W) [join $tiles ", "] [join $voltage_files ", "]]
close $channel

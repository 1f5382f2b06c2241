set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set period_ps $::env(WINDOW_PS)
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

source $::env(SET_RC)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics $::env(SPEF)
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# GRID RESISTANCE
# The platform gives M8 and M9 no resistance, and the grid analysis stops
# on such a layer (PSM-0021), so they get the values of the kit's
# extraction rules.
foreach {layer resistance} $::env(LAYER_RESISTANCE) {
  set_layer_rc -layer $layer -resistance $resistance
}

# SUPPLY CONNECTIONS
# A cell whose supply pin is on no net keeps its power in the timer but
# draws nothing from the grid. Such pins are joined by the layout's own
# global connection rules for this session, and any left over stop the run.
proc unconnected_supply_pins {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend names [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $names
}
set unconnected [unconnected_supply_pins $block]
if {[llength $unconnected]} {
  puts "shift_ir: [llength $unconnected] supply pins on no net, first [lindex $unconnected 0]; joined by global_connect"
  global_connect
  set left [unconnected_supply_pins $block]
  if {[llength $left]} {
    utl::error FLW 960 "[llength $left] supply pins stay on no net after global_connect, first [lindex $left 0]."
  }
}

# MODE
# Activities count transitions per window, whatever the clocks are. The
# activity propagation reads no case analysis, so the mode's constants are
# also given as inputs that stay high.
create_clock -name window -period $period_ps
set_power_activity -input -activity 0 -clock window
foreach port $::env(CONSTANT_ONE) {
  set_case_analysis 1 [get_ports $port]
  set_power_activity -input_ports [get_ports $port] -activity 0 -duty 1 -clock window
}
set_load $::env(OUTPUT_LOAD_FF) [all_outputs]
set_power_activity -pins [all_registers -output_pins] -activity 0 -clock window
set toggle [list -activity 0.5 -duty 0.5 -clock window]

# In shift every clock gate passes the clock, because its SE follows
# scan_en, but the activity propagation still weighs the gate's enable and
# gives the gated branches about 1.25 transitions a cycle. Every pin of a
# firing tree therefore gets the full cycle.
proc clock_tree_activity {root} {
  set pins {}
  foreach pin [get_fanout -from $root -flat -trace_arcs all] {
    if {[lindex [get_property $pin activity] 2] ne "clock"} {
      lappend pins $pin
    }
  }
  if {[llength $pins]} {
    set_power_activity -pins $pins -activity 2 -duty 0.5 -clock window
  }
  return [llength $pins]
}

# Total and leakage power of each group, in watts
proc power_report {file_name} {
  report_power -format json -digits 4 > $file_name
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  set power {}
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    set pattern [format {"%s":\s*\{[^\}]*"leakage":\s*([-+0-9.eE]+),\s*"total":\s*([-+0-9.eE]+)} $group]
    if {![regexp $pattern $text -> leakage total]} {
      utl::error FLW 965 "No $group power in $file_name."
    }
    dict set power $group [dict create leakage $leakage total $total]
  }
  return $power
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_object {args} {
  set members {}
  foreach {key value} $args {
    lappend members "[json_string $key]: $value"
  }
  return "{[join $members {, }]}"
}

proc json_array {args} {
  return "\[[join $args {, }]\]"
}

# IR ANALYSIS
proc analyze_rails {rails sources name} {
  global out_dir
  set files {}
  foreach {net voltage} $rails {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    set csv [file join $out_dir $name.$net.csv]
    file delete $csv
    analyze_power_grid -net $net -vsrc [dict get $sources $net] -voltage_file $csv \
      -error_file [file join $out_dir $name.$net.errors]
    if {![file exists $csv]} {
      utl::error FLW 961 "The grid analysis of $net wrote no voltages."
    }
    lappend files $net [json_string $csv]
  }
  return [json_object {*}$files]
}

set rails [list $::env(POWER_NET) $supply $::env(GROUND_NET) 0.0]

if {$level eq "tile"} {
  # TILE CASES
  # edge: the tile's own shift edge, its clock tree and every flop
  # toggling at random. edge_commands: the same with the command inputs,
  # which the top's phase-0 flops launch, toggling too. commands: those
  # inputs alone, a tile of a later phase in window 0. leakage: nothing
  # switches.
  set case $::env(CASE)
  if {$case ni {edge edge_commands commands leakage}} {
    utl::error FLW 962 "Unknown tile case $case."
  }
  if {$case in {edge edge_commands}} {
    create_clock -name clk -period $period_ps [get_ports $::env(CLOCK_PORT)]
    set_propagated_clock [get_clocks clk]
    puts "shift_ir: [clock_tree_activity [get_ports $::env(CLOCK_PORT)]] clock tree pins set to a full cycle"
    set_power_activity -pins [all_registers -output_pins] {*}$toggle
    set_power_activity -input_ports [get_ports $::env(SCAN_INPUTS)] {*}$toggle
  }
  if {$case in {edge_commands commands}} {
    set_power_activity -input_ports [get_ports $::env(COMMAND_INPUTS)] {*}$toggle
  }

  set power [power_report [file join $out_dir tile_$case.power.json]]
  report_power

  # Output activities, for the tile's copies at the top
  set outputs {}
  foreach port [all_outputs] {
    lassign [get_property $port activity] density duty
    lappend outputs [get_full_name $port] [list [expr {$density * $period_ps * 1e-12}] $duty]
  }
  set channel [open [file join $out_dir tile_$case.dict] w]
  puts $channel [list power_w [dict get $power Total total] outputs $outputs]
  close $channel

  # Sources
  # The supply pins are ideal sources: a point every track of their layer
  # along each pin shape, so that every node of a pin is held.
  set csv_files [json_object]
  if {$case in {edge edge_commands}} {
    set sources {}
    foreach {net voltage} $rails {
      set file_name [file join $out_dir tile_$case.$net.vsrc]
      set channel [open $file_name w]
      set points 0
      foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            set step [[$box getTechLayer] getPitch]
            set horizontal [expr {[$box getDX] >= [$box getDY]}]
            for {set along 0} {$along <= max([$box getDX], [$box getDY])} {incr along $step} {
              if {$horizontal} {
                set x [expr {[$box xMin] + $along}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
              } else {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {[$box yMin] + $along}]
              }
              puts $channel [format "%.4f, %.4f, %.4f, %s" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                [expr {$step / double($dbu)}] $voltage]
              incr points
            }
          }
        }
      }
      close $channel
      if {!$points} {
        utl::error FLW 963 "$net has no pin shapes to take as sources."
      }
      dict set sources $net $file_name
    }
    set csv_files [analyze_rails $rails $sources tile_$case]
  }

  # Summary
  set summary [json_object \
    level [json_string tile] \
    case [json_string $case] \
    layout [json_string $layout] \
    parasitics [json_string $parasitics] \
    window_ps $period_ps \
    supply $supply \
    power_w [dict get $power Total total] \
    leakage_w [dict get $power Total leakage] \
    voltages $csv_files]
  set channel [open [file join $out_dir tile_$case.json] w]
  puts $channel $summary
  close $channel
  exit 0
}

# TOP WINDOW
# Window k holds the rising edge of phase k. Its clock is defined at the
# phase buffer with the window's period, so its whole tree switches once
# in the window, and the other phases stay still. The Johnson counter
# runs on test_clk in every window.
set window $::env(WINDOW)
set phase_pin [get_pins [format $::env(PHASE_PIN) $window]]
create_clock -name test_clk -period $period_ps [get_ports $::env(TEST_CLOCK_PORT)]
create_clock -name shift_phase$window -period $period_ps $phase_pin
set_propagated_clock [list [get_clocks test_clk] [get_clocks shift_phase$window]]
puts "shift_ir: [expr {[clock_tree_activity $phase_pin] + [clock_tree_activity [get_ports $::env(TEST_CLOCK_PORT)]]}]\
  clock tree pins set to a full cycle"
for {set phase 0} {$phase < $::env(PHASES)} {incr phase} {
  if {$phase != $window} {
    set_power_activity -pins [get_pins [format $::env(PHASE_PIN) $phase]] -activity 0 -clock window
  }
}

set firing_registers [all_registers -clock shift_phase$window -cells]
set_power_activity -pins [all_registers -clock shift_phase$window -output_pins] {*}$toggle
set_power_activity -pins [all_registers -clock test_clk -output_pins] {*}$toggle

# TILES
# A tile fires in this window when the phase reaches its clock pin. Its
# power is the tile run's for the matching case, and its outputs take that
# case's activities.
set tile_cases {}
foreach case {edge edge_commands commands leakage} {
  set channel [open [file join $::env(TILE_RESULTS) tile_$case.dict]]
  dict set tile_cases $case [read $channel]
  close $channel
}
set tiles {}
set firing_tiles {}
set tile_total 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} {
    continue
  }
  set name [$inst getName]
  set clocks [get_property [get_pins $name/$::env(CLOCK_PORT)] clocks]
  if {"shift_phase$window" in [lmap clock $clocks { get_name $clock }]} {
    lappend firing_tiles $name
    set case [expr {$window == 0 ? "edge_commands" : "edge"}]
  } else {
    set case [expr {$window == 0 ? "commands" : "leakage"}]
  }
  set tile_case [dict get $tile_cases $case]
  dict for {port values} [dict get $tile_case outputs] {
    lassign $values activity duty
    set_power_activity -pins [get_pins $name/$port] -activity $activity -duty $duty -clock window
  }
  set tile_power [dict get $tile_case power_w]
  set_pdnsim_inst_power -inst $name -power $tile_power
  set tile_total [expr {$tile_total + $tile_power}]
  set box [$inst getBBox]
  lappend tiles [json_object \
    instance [json_string $name] \
    case [json_string $case] \
    power_w $tile_power \
    box [json_array {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {$value / double($dbu)}
    }]]]
}
if {![llength $tiles]} {
  utl::error FLW 964 "No instance of $::env(TILE_MASTER) in the layout."
}

# SCAN INPUTS
# Those of the chains that shift in this window
set owners [dict create]
foreach register $firing_registers {
  dict set owners [get_full_name $register] 1
}
foreach name $firing_tiles {
  dict set owners $name 1
}
set scan_inputs {}
foreach port [get_ports $::env(SCAN_INPUTS)] {
  foreach endpoint [get_fanout -from $port -endpoints_only -flat] {
    if {[dict exists $owners [get_full_name [get_cells -of_objects $endpoint]]]} {
      lappend scan_inputs $port
      break
    }
  }
}
if {[llength $scan_inputs]} {
  set_power_activity -input_ports $scan_inputs {*}$toggle
}

# POWER
# The tiles' own power replaces what the timer gives them, which is only
# the switching of the top's nets that they drive. Their port loads in the
# tile run stand for those nets.
set power [power_report [file join $out_dir core_window$window.power.json]]
report_power
set top_power [expr {[dict get $power Total total] - [dict get $power Macro total]}]

# FEED POINTS
# The bump feed points are the sources. The grid analysis takes a source
# that lies off its net to a nearby node of the net, so a point that is on
# no strap of its own net stops the run.
set sources [dict create $::env(POWER_NET) $::env(POWER_SOURCES) $::env(GROUND_NET) $::env(GROUND_SOURCES)]
set source_layer [[$block getTech] findLayer $::env(SOURCE_LAYER)]
dict for {net file_name} $sources {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] == $source_layer} {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set channel [open $file_name]
  set points 0
  set off {}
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
    if {!$on_strap} {
      lappend off [format "%.3f %.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  close $channel
  if {!$points || [llength $off]} {
    utl::error FLW 966 "[llength $off] of $points sources of $net lie on no $::env(SOURCE_LAYER) strap of the net, first [lindex $off 0]."
  }
}
set csv_files [analyze_rails $rails $sources core_window$window]

# SUMMARY
set summary [json_object \
  level [json_string core] \
  window $window \
  layout [json_string $layout] \
  parasitics [json_string $parasitics] \
  window_ps $period_ps \
  supply $supply \
  power_w $top_power \
  tile_power_w $tile_total \
  firing_registers [llength $firing_registers] \
  test_clock_registers [llength [all_registers -clock test_clk -cells]] \
  registers [llength [all_registers -cells]] \
  scan_inputs [llength $scan_inputs] \
  firing_tiles [json_array {*}[lmap name $firing_tiles { json_string $name }]] \
  tiles [json_array {*}$tiles] \
  voltages $csv_files]
set channel [open [file join $out_dir core_window$window.json] w]
puts $channel $summary
close $channel

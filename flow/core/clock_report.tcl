set start [clock milliseconds]
foreach name {DB LIBS CORNER MODE SDC SET_RC CLOCK_REPORT} {
  if { ![info exists ::env($name)] } {
    utl::error FLW 1101 "$name is not set."
  }
}
proc setting { name default } {
  return [expr { [info exists ::env($name)] ? $::env($name) : $default }]
}
set corner $::env(CORNER)
set mode $::env(MODE)
set checks [setting CLOCK_CHECKS {taps spread phase}]
set tap_pattern [setting CLOCK_TAP_PATTERN {*clk_tap*}]
# The shift phases are divided from test_clk and keep its limit.
set port_limits [setting PORT_SPREAD_LIMITS {clk 50 test_clk 125 shift_phase* 125}]
set phase_pattern [setting PHASE_CLOCKS {shift_phase*}]
set phase_limit [setting PHASE_SPREAD_LIMIT 100]
set slew_limit [setting CLOCK_SLEW_LIMIT 60]
set max_sinks [setting CLOCK_TREE_MAX_SINKS 100]
set report_only [setting CLOCK_REPORT_ONLY 0]
foreach check $checks {
  if { $check ni {taps spread phase slew} } {
    utl::error FLW 1102 "CLOCK_CHECKS takes taps, spread, phase and slew, not $check."
  }
}

# ONE CORNER
# Every library read must name the session's corner, so that no view of
# another corner lends its delays to this one.
set corner_names {SS {*_SS_* *_slow} FF {*_FF_* *_fast} TT {*_TT_* *_typical}}
if { ![dict exists $corner_names $corner] } {
  utl::error FLW 1103 "CORNER is SS, FF or TT, not $corner."
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach library [get_libs *] {
  set name [get_name $library]
  if { ![llength [lmap pattern [dict get $corner_names $corner] { if { ![string match $pattern $name] } continue; set pattern }]] } {
    utl::error FLW 1104 "Library $name ([file tail [get_property $library filename]]) is not of corner $corner."
  }
}
with_output_to_variable units { report_units }
if { ![regexp -line {^\s*time 1ps$} $units] } {
  utl::error FLW 1105 "The time unit is not 1 ps:\n$units"
}
read_db $::env(DB)
set block [ord::get_db_block]

# TREE PRESENT
# Without a tree a single net clocks thousands of registers.
set widest 0
set widest_net ""
foreach net [$block getNets] {
  set sinks 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getSigType] == "CLOCK" } {
      incr sinks
    }
  }
  if { $sinks > $widest } {
    set widest $sinks
    set widest_net [$net getName]
  }
}
if { $widest > $max_sinks } {
  utl::error FLW 1106 "$widest_net clocks $widest registers (more than $max_sinks): [file tail $::env(DB)] has no clock tree."
}

# CONSTRAINTS
# Parasitics are estimated after the constraints, so that the clock nets are
# known and priced as clock wires.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC)
estimate_parasitics -placement

set tile_names {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    lappend tile_names [string map {\\ ""} [$inst getName]]
  }
}
set tile_names [lsort -dictionary $tile_names]

# CLOCK EDGES
# The clock objects give seconds and the properties ps.
set rise_edge {}
foreach clock [all_clocks] {
  set scale [expr { [get_property $clock period] / [$clock period] }]
  dict set rise_edge [get_name $clock] [expr { [lindex [$clock waveform] 0] * $scale }]
}

# Early and late latency of the rising edge of each clock at a pin, as
# {clock {early late}}. A pin with one clock reads its properties; one with
# several reads the arrival report, which lists every clock.
proc latencies { pin } {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if { [llength $clocks] == 1 } {
    set clock [lindex $clocks 0]
    set edge [dict get $::rise_edge $clock]
    return [dict create $clock [list [expr { [get_property $pin arrival_min_rise] - $edge }] \
      [expr { [get_property $pin arrival_max_rise] - $edge }]]]
  }
  set found {}
  with_output_to_variable text { report_arrival -digits 3 $pin }
  foreach {- clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    set edge [dict get $::rise_edge $clock]
    dict set found $clock [list [expr { $early - $edge }] [expr { $late - $edge }]]
  }
  return $found
}

proc middle { pair } {
  return [expr { ([lindex $pair 0] + [lindex $pair 1]) / 2.0 }]
}

source [file join [file dirname [info script]] tile_insertion.tcl]

# TILES
# Each tile's flops clock at the middle of its pin's early and late arrival
# plus the middle of its view's minimum and maximum insertion, taken
# without derates.
set tiles {}
set view_cache {}
foreach name $tile_names {
  set cell [get_cells $name]
  set pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  if { [llength $pin] != 1 } {
    utl::error FLW 1113 "$name has [llength $pin] register clock pins, not one."
  }
  set file [get_property [get_property $cell liberty_cell] filename]
  set pin_name [get_property [get_property $pin liberty_port] name]
  if { ![dict exists $view_cache "$file $pin_name"] } {
    dict set view_cache "$file $pin_name" [view_tables $file $pin_name]
  }
  set tables [dict get $view_cache "$file $pin_name"]
  set slew_early [get_property $pin slew_min_rise]
  set slew_late [get_property $pin slew_max_rise]
  set insertion [list [look_up [dict get $tables min] $slew_early] [look_up [dict get $tables max] $slew_late]]
  dict set tiles $name [dict create pin $pin pin_name [get_full_name $pin] file $file \
    latencies [latencies $pin] slew $slew_late insertion $insertion]
}

# TOP REGISTERS
# {clock {pin latency}}, with latency the middle of early and late.
set top_registers {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if { [lindex [split $name /] 0] in $tile_names } {
    continue
  }
  dict for {clock pair} [latencies $pin] {
    dict set top_registers $clock $name [middle $pair]
  }
}

# Latency of a tile's flops on a clock, or nothing if the clock misses it.
proc tile_flops { name clock } {
  set tile [dict get $::tiles $name]
  if { ![dict exists $tile latencies $clock] } {
    return ""
  }
  return [expr { [middle [dict get $tile latencies $clock]] + [middle [dict get $tile insertion]] }]
}

set lines {}
set failures {}
set database [file tail $::env(DB)]
lappend lines "Clock report: $database, corner $corner, mode $mode ([file tail $::env(SDC)]), propagated clocks, parasitics estimated from the placement"
lappend lines "Latencies in ps after each clock's rising edge at its source; one register's latency is the middle of its early and late arrival."
lappend lines "Tree: at most $widest register clock pins on one net ($widest_net)"

# TAPS
if { "taps" in $checks } {
  lappend lines "" "TAPS: clock net drivers named $tap_pattern"
  lappend lines [format "%-44s %-22s %-14s %8s %8s %7s" tap cell clock early late fanout]
  set count 0
  set tap_range {}
  foreach cell [get_cells -quiet $tap_pattern] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set pin_latencies [latencies $pin]
      if { ![dict size $pin_latencies] } {
        continue
      }
      incr count
      set fanout [expr { [llength [get_pins -of_objects [get_nets -of_objects $pin]]] - 1 }]
      dict for {clock pair} $pin_latencies {
        lappend lines [format "%-44s %-22s %-14s %8.1f %8.1f %7d" [get_full_name $pin] [get_property $cell ref_name] \
          $clock {*}$pair $fanout]
        dict lappend tap_range $clock [middle $pair]
      }
    }
  }
  dict for {clock values} $tap_range {
    lappend lines [format "%-14s %4d taps, latency %.1f to %.1f ps (middles)" $clock [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  if { !$count } {
    lappend lines "no clock net driver matches $tap_pattern: FAIL"
    lappend failures "no tap matches $tap_pattern"
  }
}

# TILE CLOCK PINS
lappend lines "" "TILE CLOCK PINS: pin arrival, slew and the view's insertion at that slew, flops at pin plus insertion (middles)"
lappend lines [format "%-10s %-14s %8s %8s %7s %9s %9s %8s" tile clock early late slew ins_min ins_max flops]
foreach name $tile_names {
  set tile [dict get $tiles $name]
  dict for {clock pair} [dict get $tile latencies] {
    lappend lines [format "%-10s %-14s %8.1f %8.1f %7.1f %9.1f %9.1f %8.1f" $name $clock {*}$pair [dict get $tile slew] \
      {*}[dict get $tile insertion] [tile_flops $name $clock]]
  }
  if { ![dict size [dict get $tile latencies]] } {
    lappend lines [format "%-10s %-14s" $name "no clock"]
  }
}
lappend lines "Insertion from [lsort -unique [lmap name $tile_names { file tail [dict get $tiles $name file] }]]"

# PORT REGISTERS
# The top's registers whose data pin is reached from an input port, or
# whose output reaches an output port, and the tiles' pins on such paths,
# each pin standing for one tile register at the tile's flop latency.
if { "spread" in $checks } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if { [get_property $source is_port] } {
        dict set clock_ports [get_full_name $source] 1
      }
    }
  }
  set inputs [lmap port [all_inputs] { if { [dict exists $clock_ports [get_full_name $port]] } continue; set port }]
  set data_pins {}
  foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
  }
  foreach pin [all_registers -async_pins] {
    dict unset data_pins [get_full_name $pin]
  }
  set top_port_registers {}
  set tile_weight {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    set name [get_full_name $pin]
    set owner [lindex [split $name /] 0]
    if { $owner in $tile_names } {
      if { [get_property $pin direction] == "input" && ![get_property $pin is_register_clock] } {
        dict incr tile_weight $owner
      }
    } elseif { [dict exists $data_pins $name] } {
      set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
      foreach clock_pin $clock_pin {
        dict set top_port_registers [get_full_name $clock_pin] 1
      }
    }
  }
  foreach pin [get_fanin -to [all_outputs]] {
    set name [get_full_name $pin]
    set owner [lindex [split $name /] 0]
    if { $owner in $tile_names } {
      if { [get_property $pin direction] == "output" } {
        dict incr tile_weight $owner
      }
    } elseif { [get_property $pin is_register_clock] } {
      dict set top_port_registers $name 1
    }
  }

  lappend lines "" "PORT REGISTERS: spread of the latency about the mean, tile pins counted as one register each"
  lappend lines [format "%-14s %7s %9s %8s %8s %8s %8s %8s %6s %s" clock top tile_pins mean earliest latest below above limit status]
  set found 0
  foreach clock [lsort [dict keys $rise_edge]] {
    set values {}
    set top_count 0
    if { [dict exists $top_registers $clock] } {
      foreach name [dict keys $top_port_registers] {
        if { [dict exists $top_registers $clock $name] } {
          lappend values [list [dict get $top_registers $clock $name] 1]
          incr top_count
        }
      }
    }
    set tile_pins 0
    dict for {name weight} $tile_weight {
      set latency [tile_flops $name $clock]
      if { $latency != "" } {
        lappend values [list $latency $weight]
        incr tile_pins $weight
      }
    }
    if { ![llength $values] } {
      continue
    }
    incr found
    set sum 0.0
    set count 0
    foreach value $values {
      set sum [expr { $sum + [lindex $value 0] * [lindex $value 1] }]
      incr count [lindex $value 1]
    }
    set mean [expr { $sum / $count }]
    set earliest [tcl::mathfunc::min {*}[lmap value $values { lindex $value 0 }]]
    set latest [tcl::mathfunc::max {*}[lmap value $values { lindex $value 0 }]]
    set below [expr { $mean - $earliest }]
    set above [expr { $latest - $mean }]
    set limit ""
    foreach {pattern value} $port_limits {
      if { [string match $pattern $clock] } {
        set limit $value
        break
      }
    }
    if { $limit == "" } {
      set status report
    } elseif { max($below, $above) > $limit } {
      set status FAIL
      lappend failures "port registers of $clock spread [format %.1f [expr { max($below, $above) }]] ps from the mean"
    } else {
      set status PASS
    }
    lappend lines [format "%-14s %7d %9d %8.1f %8.1f %8.1f %8.1f %8.1f %6s %s" $clock $top_count $tile_pins $mean $earliest $latest \
      $below $above $limit $status]
  }
  if { !$found } {
    lappend lines "no port register has a clock: FAIL"
    lappend failures "no port registers"
  }
}

# SHIFT PHASES
# Every register of a phase, the tiles' flops included.
if { "phase" in $checks } {
  lappend lines "" "PHASE SPREAD: every register of each phase, tiles at pin plus insertion"
  lappend lines [format "%-14s %7s %6s %9s %9s %8s %6s %s  %s" phase top tiles earliest latest spread limit status "earliest / latest"]
  set phases [lsort [lmap clock [dict keys $rise_edge] { if { ![string match $phase_pattern $clock] } continue; set clock }]]
  if { ![llength $phases] } {
    lappend failures "no clock matches $phase_pattern"
  }
  foreach phase $phases {
    set values {}
    if { [dict exists $top_registers $phase] } {
      dict for {name latency} [dict get $top_registers $phase] {
        lappend values [list $latency $name]
      }
    }
    set top_count [llength $values]
    set tile_count 0
    foreach name $tile_names {
      set latency [tile_flops $name $phase]
      if { $latency != "" } {
        lappend values [list $latency "$name flops"]
        incr tile_count
      }
    }
    if { ![llength $values] } {
      lappend lines [format "%-14s no registers: FAIL" $phase]
      lappend failures "$phase reaches no register"
      continue
    }
    set values [lsort -real -index 0 $values]
    set spread [expr { [lindex $values end 0] - [lindex $values 0 0] }]
    set status [expr { $spread > $phase_limit ? "FAIL" : "PASS" }]
    if { $status == "FAIL" } {
      lappend failures "$phase spreads [format %.1f $spread] ps"
    }
    lappend lines [format "%-14s %7d %6d %9.1f %9.1f %8.1f %6s %s  %s / %s" $phase $top_count $tile_count [lindex $values 0 0] \
      [lindex $values end 0] $spread $phase_limit $status [lindex $values 0 1] [lindex $values end 1]]
  }
}

# CLOCK PIN SLEW
# The larger of rise and fall at every register clock pin, tiles included.
if { "slew" in $checks } {
  set pins [all_registers -clock_pins]
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if { $slew > $slew_limit } {
      incr over
    }
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set status [expr { $over ? "FAIL" : "PASS" }]
  if { ![llength $pins] } {
    set status FAIL
    lappend failures "no register clock pins"
  } elseif { $over } {
    lappend failures "$over clock pins over $slew_limit ps"
  }
  lappend lines "" "CLOCK PIN SLEW"
  lappend lines [format "%7s %6s %8s %6s %-6s %s" pins over worst limit status worst_pin]
  lappend lines [format "%7d %6d %8.1f %6s %-6s %s" [llength $pins] $over $worst $slew_limit $status $worst_pin]
}

set seconds [expr { ([clock milliseconds] - $start) / 1000.0 }]
lappend lines "" [format "%s %s: %d misses, %.1f s" $corner $mode [llength $failures] $seconds]
set text [join $lines \n]
puts $text
set channel [open $::env(CLOCK_REPORT) w]
puts $channel $text
close $channel

if { [llength $failures] } {
  if { $report_only } {
    utl::warn FLW 1114 "$corner $mode, reported only: [join $failures {; }]"
  } else {
    utl::error FLW 1115 "$corner $mode: [join $failures {; }]"
  }
}

# DRIVERS OF SLOW NETS
# Sourced by the ECO on the routed top, with the routes' parasitics read.
# The repairs leave a few static nets with slow edges: the test_mode
# inverter that feeds the tiles' scan-enable gates (an INVx1 over some
# 340 um of wire), the gates that drive the tiles' scan_en pins, the
# test_mode segment buffers and the scan-enable buffers of a few register
# groups. The ECO's repair put thousands of buffers on the layout and could
# not route them, so this step changes only these nets: a load far from its
# driver gets one repeater half-way, and then the driver of each net over
# its slew or load limit is sized up in place, to a stronger cell of its own
# function and threshold voltage, or to a lower threshold voltage where no
# stronger cell is left, in rounds until the nets meet their limits. The
# first round also puts a delay cell at each SI pin short of hold. Only the new and sized cells move in the
# legalisation after it, and only their nets are routed again.
#
# Needs: REPORT_DIR, DONT_USE_CELLS, HOLD_MARGIN, ECO_REPEATER_CELL, ECO_REPEATER_UM,
# ECO_CLUSTER_UM, ECO_MAX_DRIVE, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER,
# FASTROUTE_TCL, ECO_ROUTE_ARGS, ECO_ROUTE_CALLS, ECO_DRIVER_ROUNDS;
# extract_for_timing from the ECO script; mend_route_markers from the
# ECO hooks.

# Pins over their slew or capacitance limit at the worst corner, from the
# timer's report.
proc eco_limit_violators { report } {
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
  set pins {}
  set f [open $report]
  foreach line [split [read $f] "\n"] {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin slack] } {
      lappend pins $pin
    } elseif { [regexp {VIOLATED} $line] } {
      utl::error FLW 961 "Unread line in $report: $line"
    }
  }
  close $f
  return [lsort -unique $pins]
}

# Drive strength from an ASAP7 size: 1, 1p5, xp33, 4f, 12f.
proc eco_drive { size } {
  set size [string trimright $size f]
  if { [string index $size 0] eq "p" } {
    set size "0$size"
  }
  return [expr { double([string map {p .} $size]) }]
}

# Stronger cells of the same function and threshold voltage that may be
# used, weakest first.
proc eco_stronger_cells { master } {
  if { ![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)_(ASAP7_75t_[A-Z]+)$} $master -> family size suffix] } {
    return {}
  }
  set drive [eco_drive $size]
  set found {}
  foreach cell [get_lib_cells -quiet "*/${family}x*_${suffix}"] {
    set name [get_name $cell]
    if { ![regexp "^${family}x(p?\[0-9\]+(?:p\[0-9\]+)?f?)_${suffix}\$" $name -> other] } {
      continue
    }
    set banned 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $name] } {
        set banned 1
      }
    }
    if { !$banned && [eco_drive $other] > $drive } {
      lappend found [list [eco_drive $other] $name]
    }
  }
  set names {}
  foreach entry [lsort -real -index 0 -unique $found] {
    lappend names [lindex $entry 1]
  }
  return $names
}

# Stronger cells up to ECO_MAX_DRIVE.
proc eco_size_cells { master } {
  set cells {}
  foreach cell [eco_stronger_cells $master] {
    regexp {x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7} $cell -> size
    if { [eco_drive $size] <= $::env(ECO_MAX_DRIVE) } {
      lappend cells $cell
    }
  }
  return $cells
}

# Stronger cells up to ECO_MAX_DRIVE; where none is left, the same cell at
# the next lower threshold voltage.
proc eco_next_cells { master } {
  set cells [eco_size_cells $master]
  if { ![llength $cells] } {
    foreach {from to} {_R _L _L _SL} {
      if { [string match *$from $master] } {
        set faster [string range $master 0 end-[string length $from]]$to
        if { [llength [get_lib_cells -quiet */$faster]] } {
          lappend cells $faster
        }
        break
      }
    }
  }
  return $cells
}

# The instance that drives the net of a pin, or "" for a port or a block.
proc eco_driver_of { pin_name } {
  set pin [get_pins -quiet $pin_name]
  if { $pin eq "" } {
    return ""
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 } {
    return ""
  }
  set cell [get_cells -of_objects $driver]
  if { [get_property $cell is_macro] } {
    return ""
  }
  return [get_full_name $cell]
}

# Centre of an instance, or of a block's pin, in um.
proc eco_pin_xy { pin_name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin [get_pins $pin_name]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [$inst getBBox]
  if { [$inst isBlock] } {
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
  }
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# One round: repeaters, sizing, legalisation and routes. Returns the number
# of new or sized cells and the router markers left.
proc eco_driver_round { round } {
  set block [ord::get_db_block]
  set sized [dict create]
  # The global routes follow the edits from here on.
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  set violators [eco_limit_violators $::env(REPORT_DIR)/eco_drivers_r${round}_before.rpt]
  puts "ECO drivers: round $round, [llength $violators] pins over their slew or capacitance limit"

  # The test_mode segment buffers are kept from the repairs, not from this
  # step: they may take a repeater and be sized.
  foreach inst [$block getInsts] {
    if { [string match test_mode_seg* [$inst getName]] } {
      $inst setDoNotTouch 0
    }
  }

  # REPEATERS
  # A slow edge at a load far from its driver comes from the wire, which no
  # driver mends: such loads, with those of the same net within
  # ECO_CLUSTER_UM of them, get a buffer half-way between the driver and
  # their centre.
  set repeaters 0
  set done_nets {}
  set done_pins {}
  foreach pin $violators {
    if { [lsearch -exact $done_pins $pin] >= 0 } {
      continue
    }
    set load [get_pins -quiet $pin]
    if { $load eq "" || [get_property $load direction] ne "input" } {
      continue
    }
    set net [get_nets -quiet -of_objects $load]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { $net eq "" || [llength $driver] != 1 || [lsearch $done_nets [get_full_name $net]] >= 0 } {
      continue
    }
    if { [[$block findNet [get_full_name $net]] isDoNotTouch] } {
      continue
    }
    lassign [eco_pin_xy [get_full_name $driver]] dx dy
    lassign [eco_pin_xy $pin] lx ly
    # Where the driver is at its strongest already, nearer loads qualify.
    set reach $::env(ECO_REPEATER_UM)
    set driver_master [get_property [get_cells -of_objects $driver] ref_name]
    if { ![llength [eco_size_cells $driver_master]] } {
      set reach $::env(ECO_CLUSTER_UM)
    }
    if { abs($lx - $dx) + abs($ly - $dy) < $reach } {
      continue
    }
    set cluster {}
    set sx 0.0
    set sy 0.0
    foreach other [get_pins -of_objects $net -filter "direction == input"] {
      if { [[$block findInst [get_full_name [get_cells -of_objects $other]]] isDoNotTouch] } {
        continue
      }
      lassign [eco_pin_xy [get_full_name $other]] ox oy
      if { abs($ox - $lx) + abs($oy - $ly) <= $::env(ECO_CLUSTER_UM) } {
        lappend cluster $other
        lappend done_pins [get_full_name $other]
        set sx [expr { $sx + $ox }]
        set sy [expr { $sy + $oy }]
      }
    }
    set n [llength $cluster]
    if { !$n } {
      continue
    }
    set x [expr { ($dx + $sx / $n) / 2.0 }]
    set y [expr { ($dy + $sy / $n) / 2.0 }]
    set name eco_repeater${round}_$repeaters
    insert_buffer -buffer_cell $::env(ECO_REPEATER_CELL) -load_pins $cluster -location [list $x $y] \
      -buffer_name $name -net_name $name
    set inst [$block findInst [get_full_name [lindex [get_cells ${name}*] 0]]]
    dict set sized [$inst getName] new
    lappend done_nets [get_full_name $net]
    puts [format "ECO drivers: round $round, repeater %s at (%.1f, %.1f) um for %d loads of %s, %.1f um from its driver" \
      [$inst getName] $x $y $n [get_full_name $net] [expr { abs($lx - $dx) + abs($ly - $dy) }]]
    incr repeaters
  }
  if { $repeaters } {
    set violators [eco_limit_violators $::env(REPORT_DIR)/eco_drivers_r${round}_repeaters.rpt]
    puts "ECO drivers: round $round, $repeaters repeaters, [llength $violators] pins over their limits"
  }

  # SCAN INPUT HOLD
  # In the first round, each SI pin short of hold by HOLD_MARGIN or more at
  # either corner gets a delay cell of its own at its register, where its
  # setup leaves room, as in the tree stage's hold step. The shift paths
  # have a whole phase period, so setup rarely binds there.
  if { $round == 1 } {
    set delay_cell HB4xp67_ASAP7_75t_R
    set scan_delays 0
    foreach pin [get_pins -hierarchical */SI] {
      set hold [get_property $pin slack_min]
      if { $hold eq "INF" || $hold >= $::env(HOLD_MARGIN) || [get_property $pin slack_max] < 150 } {
        continue
      }
      set name eco_scan_hold$scan_delays
      set delay [insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name $name -net_name $name]
      set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set delay_inst [sta::sta_to_db_inst $delay]
      $delay_inst setLocation {*}[$register getLocation]
      $delay_inst setPlacementStatus PLACED
      dict set sized [$delay_inst getName] new
      puts [format "ECO drivers: round $round, delay cell %s at %s, hold %.1f ps" [$delay_inst getName] [get_full_name $pin] $hold]
      incr scan_delays
    }
    puts "ECO drivers: round $round, $scan_delays scan input delays"
  }

  # SIZING
  # The driver of each pin still over its limits takes a stronger cell, in
  # up to four passes, each judged by the timer with the routes' parasitics.
  for { set pass 1 } { $pass <= 4 && [llength $violators] } { incr pass } {
    set drivers {}
    foreach pin $violators {
      set driver [eco_driver_of $pin]
      if { $driver ne "" } {
        lappend drivers $driver
      }
    }
    set changed 0
    foreach driver [lsort -unique $drivers] {
      set inst [$block findInst $driver]
      if { $inst eq "NULL" || [$inst isDoNotTouch] } {
        continue
      }
      set master [[$inst getMaster] getName]
      set stronger [eco_next_cells $master]
      if { ![llength $stronger] } {
        puts "ECO drivers: round $round, $driver ($master) has no stronger cell"
        continue
      }
      # Two steps at a time: a slow edge shrinks about as the drive grows.
      set next [lindex $stronger [expr { min(1, [llength $stronger] - 1) }]]
      replace_cell [get_cells $driver] [get_lib_cells */$next]
      if { ![dict exists $sized $driver] } {
        dict set sized $driver $master
      }
      puts "ECO drivers: round $round, pass $pass, $driver $master -> $next"
      incr changed
    }
    set violators [eco_limit_violators $::env(REPORT_DIR)/eco_drivers_r${round}_pass$pass.rpt]
    puts "ECO drivers: round $round, pass $pass sized $changed cells, [llength $violators] pins over their limits"
    if { !$changed } {
      break
    }
  }

  foreach inst [$block getInsts] {
    if { [string match test_mode_seg* [$inst getName]] } {
      $inst setDoNotTouch 1
    }
  }

  set markers 0
  if { ![dict size $sized] } {
    global_route -end_incremental
  } else {
    # LEGALISATION: only the sized cells move.
    set held {}
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $sized [$inst getName]] } {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # ROUTES of the sized cells' nets.
    set nets {}
    dict for {name master} $sized {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0 } {
          dict set nets [$net getName] $net
        }
      }
    }
    dict for {name net} $nets {
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    # As in the detailed route: markers left are mended, and the router is
    # called again on its own wires while that lowers them, at most
    # ECO_ROUTE_CALLS calls in all.
    set report $::env(REPORT_DIR)/eco_drivers_r${round}_drc.rpt
    set calls 0
    set markers -1
    while { $calls < $::env(ECO_ROUTE_CALLS) } {
      detailed_route -output_drc $report \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        {*}$::env(ECO_ROUTE_ARGS)
      incr calls
      set f [open $report]
      set left [regexp -all -line {^\s*violation type:} [read $f]]
      close $f
      puts "ECO drivers: round $round, router call $calls, $left markers"
      if { $left == 0 || ($markers >= 0 && $left >= $markers) } {
        set markers $left
        break
      }
      set markers [mend_route_markers]
      puts "ECO drivers: round $round, $markers markers left after mending"
      if { $markers == 0 } {
        break
      }
    }
    puts "ECO drivers: round $round, [dict size $sized] cells new or sized, [dict size $nets] nets routed again, $markers router markers left"
  }
  return [list [dict size $sized] $markers]
}

# ROUNDS
# Each round is judged on parasitics extracted from its routes; a further
# round starts while pins stay over their limits, the round before changed
# cells and left no router markers, up to ECO_DRIVER_ROUNDS rounds.
set eco_driver_markers 0
for { set round 1 } { $round <= $::env(ECO_DRIVER_ROUNDS) } { incr round } {
  lassign [eco_driver_round $round] changed eco_driver_markers
  if { !$changed } {
    break
  }
  if { $eco_driver_markers > 0 } {
    puts "ECO drivers: round $round left $eco_driver_markers router markers; no further round"
    break
  }
  extract_for_timing drivers$round
}

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DB_IN)
source $::env(SET_RC)
set_wire_rc -clock -layer M5

# The port budgets pick their reference register from the clock latencies
# when the constraints are read, so the wires are estimated first. Read
# before the estimate on a tree-stage layout, the functional set chose
# another register and its worst setup moved by 16 ps.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ENDPOINT GROUPS
# Each group is compared on its worst slack over all its endpoints and on a
# sample of them. The sample is taken by name, so that every session picks
# the same pins.
proc by_name {objects} {
  set named {}
  foreach object $objects {
    lappend named [list [get_full_name $object] $object]
  }
  return [lsort -index 0 $named]
}

proc spread {objects count} {
  set named [by_name $objects]
  set total [llength $named]
  if {$total <= $count} {
    return [lmap entry $named { lindex $entry 1 }]
  }
  set picked {}
  for {set index 0} {$index < $count} {incr index} {
    lappend picked [lindex $named [expr {$index * ($total - 1) / ($count - 1)} ] 1]
  }
  return $picked
}

proc named_pins {objects names} {
  set found [dict create]
  foreach entry [by_name $objects] {
    dict set found {*}$entry
  }
  set picked {}
  foreach name $names {
    if {![dict exists $found $name]} {
      utl::error FLW 990 "No endpoint $name."
    }
    lappend picked [dict get $found $name]
  }
  return $picked
}

# D pins of the registers below an instance; SI and SE have groups of their own.
proc under {pins prefix} {
  set found {}
  foreach pin $pins {
    if {[string match $prefix* [get_full_name $pin]] && [get_name $pin] eq "D"} {
      lappend found $pin
    }
  }
  return $found
}

proc add_group {name pins sample} {
  if {![llength $pins]} {
    utl::error FLW 991 "No endpoints for the group $name."
  }
  lappend ::groups $name $pins $sample
}

set data_pins [all_registers -data_pins]
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set groups {}
set group_from {}

# Flit inputs: four ports of every tile, at both ends of the slice.
set names {}
foreach tile {0 1 2 3 4 5 6 7} {
  foreach port {0 5 10 15} bit {0 21 42 63} {
    lappend names "u_tile$tile/in_flit\[[expr {64 * $port + $bit}]\]"
  }
}
set pins [get_pins u_tile*/in_flit*]
add_group flit_inputs $pins [named_pins $pins $names]

# Flit outputs: two ports of every tile's slice.
set names {}
foreach tile {0 1 2 3 4 5 6 7} {
  foreach port {0 15} bit {0 63} {
    lappend names "out_flit\[[expr {512 * $port + 64 * $tile + $bit}]\]"
  }
}
set pins [get_ports out_flit*]
add_group flit_outputs $pins [named_pins $pins $names]

set pins [under $data_pins u_allocator]
add_group allocation_loop $pins [spread $pins 16]

set pins [under $data_pins u_apb_regs]
add_group apb_registers $pins [spread $pins 16]

set pins [get_pins u_tile*/ctl_*]
add_group tile_control $pins [spread $pins 16]

set pins [get_pins -of_objects $scan_flops -filter "name == SI"]
add_group scan_inputs $pins [spread $pins 16]

set pins [concat [get_pins u_tile*/scan_in*] [get_ports scan_out*]]
add_group scan_ports $pins [concat [spread [get_pins u_tile*/scan_in*] 8] [spread [get_ports scan_out*] 8]]

set pins [concat [get_pins u_tile*/scan_en] [get_pins -of_objects $scan_flops -filter "name == SE"]]
add_group scan_enables $pins [concat [get_pins u_tile*/scan_en] [spread [get_pins -of_objects $scan_flops -filter "name == SE"] 8]]

set pins [all_registers -async_pins]
add_group reset_releases $pins $pins

# Everything else, so that every checked endpoint is in some group's worst.
# The scan_en port into the retiming flops has a group of its own.
set pins {}
foreach pin $data_pins {
  if {[get_name $pin] eq "D" && ![string match u_allocator* [get_full_name $pin]] && ![string match u_apb_regs* [get_full_name $pin]]} {
    lappend pins $pin
  }
}
add_group other_registers $pins [spread $pins 16]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
dict set group_from other_registers [concat [all_registers -clock_pins] $inputs]

set pins [under $data_pins u_scan_en_retime]
add_group scan_enable_port $pins {}
dict set group_from scan_enable_port [get_ports scan_en]

set pins {}
foreach port [all_outputs] {
  if {![regexp {^(out_flit|scan_out)} [get_full_name $port]]} {
    lappend pins $port
  }
}
add_group other_outputs $pins [spread $pins 16]

# Function mode holds scan_en low, so the merged set cuts the paths from its
# clocks to SI. The router times SI whatever the level of SE, so the
# functional figures there are shown but not expected.
set not_expected {scan_inputs func}

# Every mode holds scan_en at a constant, so only the merged set times the
# scan_en port into the retiming flops. That figure is shown and left to the
# merged set's repair.
set merged_only {scan_enable_port}

# SLACKS
# The worst slack over all clocks at each corner, or "none" where no path
# is checked.
proc worst {pins delay corner from} {
  set worst none
  set start [expr {[llength $from] ? [list -from $from] : {}}]
  foreach path [find_timing_paths {*}$start -to $pins -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set checks {setup max slow hold min slow setup max fast hold min fast}
set slacks {}
foreach {group pins sample} $groups {
  set from [expr {[dict exists $group_from $group] ? [dict get $group_from $group] : {}}]
  foreach {check delay corner} $checks {
    dict set slacks $group (worst) $check,$corner [worst $pins $delay $corner $from]
    foreach pin $sample {
      dict set slacks $group [get_full_name $pin] $check,$corner [worst $pin $delay $corner $from]
    }
  }
}

set file [open $::env(SLACK_TABLE) w]
puts $file $slacks
close $file
puts "check_merged: [file tail $::env(SDC)], slacks of [dict size $slacks] groups written to $::env(SLACK_TABLE)"
if {![info exists ::env(MODE_TABLES)]} {
  exit 0
}

# COMPARISON
# The merged slack must equal the worse of the modes' within 1 ps, at every
# sampled endpoint and for every group's worst. A clock mux output carries
# the worse slew of its two clocks when test_mode is free, so the merged set
# can be slightly pessimistic there. PESSIMISM_PS allows that much more on
# the pessimistic side; it is 1 ps unless set.
set optimism 1.0
set pessimism [expr {[info exists ::env(PESSIMISM_PS)] ? $::env(PESSIMISM_PS) : 1.0}]
set modes {}
set tables {}
foreach {mode table} $::env(MODE_TABLES) {
  set file [open $table]
  dict set tables $mode [read $file]
  close $file
  lappend modes $mode
}

proc show {value} {
  if {$value eq "none"} {
    return none
  }
  return [format %.1f $value]
}

set mismatches 0
set figures 0
foreach {group pins sample} $groups {
  puts ""
  puts "GROUP $group: [llength $pins] endpoints, [llength $sample] sampled"
  set line [format "%-58s %-11s %10s" Endpoint Check merged]
  foreach mode $modes {
    append line [format " %10s" $mode]
  }
  puts [append line [format " %10s %7s" expected diff]]
  foreach endpoint [dict keys [dict get $slacks $group]] {
    foreach {check delay corner} $checks {
      set merged [dict get $slacks $group $endpoint $check,$corner]
      set expected none
      set line [format "%-58s %-11s %10s" $endpoint "$check $corner" [show $merged]]
      foreach mode $modes {
        if {![dict exists $tables $mode $group $endpoint $check,$corner]} {
          puts "check_merged: FAIL, $mode has no figure for $group $endpoint $check $corner"
          exit 2
        }
        set slack [dict get $tables $mode $group $endpoint $check,$corner]
        if {[dict exists $not_expected $group] && [dict get $not_expected $group] eq $mode} {
          append line [format " %9s*" [show $slack]]
          continue
        }
        append line [format " %10s" [show $slack]]
        if {$slack ne "none" && ($expected eq "none" || $slack < $expected)} {
          set expected $slack
        }
      }
      if {$merged eq "none" && $expected eq "none"} {
        set status ok
        set diff ""
      } elseif {$group in $merged_only && $expected eq "none"} {
        set status "ok (merged only)"
        set diff ""
      } elseif {$merged eq "none" || $expected eq "none"} {
        set status MISMATCH
        set diff ""
      } else {
        set diff [format %.2f [expr {$merged - $expected}]]
        set status [expr {$merged - $expected <= $optimism && $expected - $merged <= $pessimism ? "ok" : "MISMATCH"}]
      }
      incr figures
      if {![string match ok* $status]} {
        incr mismatches
      }
      puts [append line [format " %10s %7s %s" [show $expected] $diff $status]]
    }
  }
}
puts ""
puts "* not expected in the merged set"
set window "$optimism ps better to $pessimism ps worse"
if {$mismatches} {
  puts "check_merged: FAIL, $mismatches of $figures figures lie outside $window than the worse mode's"
  exit 1
}
puts "check_merged: PASS, all $figures figures lie within $window than the worse mode's"

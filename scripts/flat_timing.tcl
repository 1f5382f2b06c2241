set start [clock milliseconds]
set check $::env(CHECK)
if {$check ni {timing skew estimate constraints}} { error "CHECK is timing, skew, estimate or constraints, not $check" }
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

foreach name {LIBS CORE_NETLIST CORE_SPEF TILE_NETLIST TILE_SPEF SDC DB SET_RC} {
  if {![info exists ::env($name)]} continue
  foreach path $::env($name) {
    if {![file readable $path]} { error "$name: no file $path" }
  }
}

# LIBRARIES
# Cell Liberty of one corner only. It is read first, because without it the
# session has no units and estimated parasitics are written at the wrong
# scale, with no warning.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
with_output_to_variable units { report_units }
if {![regexp -line {^\s*time 1ps$} $units]} { error "the Liberty time unit is not 1 ps:\n$units" }

# ESTIMATED PARASITICS
# Development only, for a top that has not been extracted yet. The tables
# made from this file say so in every row.
if {$check eq "estimate"} {
  read_db $::env(DB)
  source $::env(SET_RC)
  estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
  if {![file exists $::env(SPEF_OUT)] || ![file size $::env(SPEF_OUT)]} { error "no estimate written to $::env(SPEF_OUT)" }
  exit 0
}

# NETLISTS
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(CORE_NETLIST)
link_design xbar_core

set tiles [get_cells -filter "ref_name == xbar_tile" *]
set found [lsort [lmap tile $tiles { get_full_name $tile }]]
if {$found ne [lsort $::env(TILE_INSTANCES)]} {
  error "the tile instances are {$found}, not {$::env(TILE_INSTANCES)}"
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} { error "[get_full_name $tile] is not linked to the tile netlist" }
}

# A cell that no Liberty file holds becomes an empty box. Tap and end cells
# have no connections and may stay so, but a connected box fails.
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
  if {[llength [get_nets -quiet -of_objects $cell]]} { lappend boxes "[get_full_name $cell] ([get_property $cell ref_name])" }
}
if {[llength $boxes]} {
  error "[llength $boxes] connected cells have no Liberty cell, such as [lrange $boxes 0 4]"
}

# PARASITICS
foreach tile $::env(TILE_INSTANCES) {
  read_spef -path $tile $::env(TILE_SPEF)
}
read_spef $::env(CORE_SPEF)

# A driver without parasitics is allowed only where its net has no load, or
# where it is a tie cell, whose constant is never timed.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set lines [lsearch -all -inline -not -regexp [split $annotation \n] {^\[WARNING STA-3366\]|^\s*$}]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> count]
    || [llength $lines] != $count + 2
    || ![regexp {^Found 0 partially unannotated drivers\.$} [lindex $lines end]]} {
  error "unparsed or partial parasitic annotation:\n$annotation"
}
proc exact {name} { string map {\[ \\[ \] \\] * \\* ? \\?} $name }
set missing {}
set channel [open $report_dir/unannotated.rpt w]
foreach name [lrange $lines 1 $count] {
  set name [string trim $name]
  if {[string first / $name] < 0} {
    set driver [get_ports [exact $name]]
    set function ""
  } else {
    set driver [get_pins [exact $name]]
    set function [get_property [get_property $driver liberty_port] function]
  }
  set net [get_nets -of_objects $driver]
  set net_name [get_full_name $net]
  set loads [lsearch -all -inline -not -exact [lmap pin [get_pins -of_objects $net] { get_full_name $pin }] $name]
  if {[string first / $net_name] < 0 && $net_name ne $name && [llength [get_ports -quiet [exact $net_name]]]} {
    lappend loads $net_name
  }
  if {$function in {0 1}} {
    puts $channel "$name tie"
  } elseif {![llength $loads]} {
    puts $channel "$name no load"
  } else {
    puts $channel "$name MISSING, loads [lrange $loads 0 3]"
    lappend missing $name
  }
}
close $channel
if {[llength $missing]} {
  error "[llength $missing] drivers with loads have no parasitics, such as [lrange $missing 0 4] (see $report_dir/unannotated.rpt)"
}

# A net that crosses a tile's edge counts as annotated once either side is,
# so a net that one file lacks would pass the check above with only the
# other side's wire. Each side of every tile pin is looked up in its own
# file: the top's net by name, the tile's by its port connection.
proc spef_nets {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set first [string first "\n*NAME_MAP" $text]
  set last [string first "\n*PORTS" $text]
  if {$last < 0} { set last [string first "\n*D_NET" $text] }
  set map [dict create]
  if {$first >= 0 && $last > $first} {
    foreach {- index name} [regexp -all -inline -line {^(\*\d+) (\S+)$} [string range $text $first $last]] {
      dict set map $index $name
    }
  }
  set found {}
  foreach {kind pattern} {nets {^\*D_NET (\S+) } ports {^\*P (\S+) }} {
    dict set found $kind [dict create]
    foreach {- name} [regexp -all -inline -line $pattern $text] {
      if {[dict exists $map $name]} { set name [dict get $map $name] }
      dict set found $kind [string map {\\ ""} $name] 1
    }
  }
  if {![dict size [dict get $found nets]]} { error "$file holds no nets" }
  return $found
}

proc constant_driver {pins} {
  foreach pin $pins {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "output"} continue
    if {[get_property [get_property $pin liberty_port] function] in {0 1}} { return 1 }
  }
  return 0
}

set top_nets [dict get [spef_nets $::env(CORE_SPEF)] nets]
set tile_ports [dict get [spef_nets $::env(TILE_SPEF)] ports]
set missing {}
foreach tile $::env(TILE_INSTANCES) {
  foreach pin [get_pins [exact $tile]/*] {
    set port [string range [get_full_name $pin] [string length $tile/] end]
    set outer [get_nets -quiet -of_objects $pin]
    if {[llength $outer]} {
      set others [get_pins -of_objects $outer]
      set net [get_full_name $outer]
      set connections [llength $others]
      if {[string first / $net] < 0 && [llength [get_ports -quiet [exact $net]]]} { incr connections }
      if {$connections > 1 && ![constant_driver $others] && ![dict exists $top_nets $net]} {
        lappend missing "$net (top, at $tile/$port)"
      }
    }
    # A port that the tile's file lacks may be joined to nothing inside.
    if {![dict exists $tile_ports $port]} {
      set inner [get_nets -quiet [exact $tile/$port]]
      if {![llength $inner] || [llength [lsearch -all -not -exact [lmap leaf [get_pins -of_objects $inner] { get_full_name $leaf }] $tile/$port]]} {
        lappend missing "$port (tile, in $tile)"
      }
    }
  }
}
set channel [open $report_dir/boundary.rpt w]
puts $channel [join $missing \n]
close $channel
if {[llength $missing]} {
  error "[llength $missing] nets at the tiles' edges are in no SPEF file, such as [lrange $missing 0 2] (see $report_dir/boundary.rpt)"
}

# CONSTRAINTS
# The constraints time the ports against the trees' mean arrival, which they
# measure only with the trees built. A warning while they are read means a
# constraint that matched nothing. The count of nets without parasitics is
# printed there too, when the first timing runs, and was judged above.
set ::clock_tree_built 1
with_output_to_variable sdc_log { read_sdc $::env(SDC) }
puts $sdc_log
foreach line [split $sdc_log \n] {
  if {[regexp {^\[(WARNING|ERROR) } $line] && ![string match {\[WARNING STA-3366\]*} $line]} {
    error "the constraints did not read cleanly: $line"
  }
}
set_propagated_clock [all_clocks]

# CONSTRAINED
# The timer's own setup checks on the layout, as read above: endpoints
# without a timing requirement, register clock pins with no clock or with
# several, combinational loops, and generated clocks that do not reach
# their masters. Every line that a check prints counts against it, except
# two kinds of unconstrained endpoint, which are listed apart: input ports
# that drive nothing (the configuration's unread inputs), and pins whose
# every startpoint is a scan_in port, which the functional constraints cut
# (scan_en is held low there).
if {$check eq "constraints"} {
  set counts {}
  set set_apart {}
  foreach flag {-unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks} {
    with_output_to_variable text { check_setup -verbose $flag }
    set lines [lsearch -all -inline -not -regexp [split $text \n] {^\s*$}]
    if {$flag eq "-unconstrained_endpoints" && [llength $lines]} {
      if {![regexp {^Warning: There (are|is) (\d+) unconstrained endpoints?\.$} [lindex $lines 0] -> - total]
          || [llength $lines] != $total + 1} {
        error "unparsed check_setup report:\n[join [lrange $lines 0 3] \n]"
      }
      set kept {}
      foreach name [lrange $lines 1 end] {
        set name [string trim $name]
        if {[string first / $name] < 0} {
          set port [get_ports [exact $name]]
          if {[get_property $port direction] eq "input"
              && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
            lappend set_apart "$name unread input"
            continue
          }
        } else {
          set starts [get_fanin -flat -trace_arcs all -to [get_pins [exact $name]] -startpoints_only]
          set names [lmap object $starts { get_full_name $object }]
          if {[llength $names] && [llength [lsearch -all -not -glob $names {scan_in\[*}]] == 0} {
            lappend set_apart "$name from scan_in only"
            continue
          }
          lappend kept "$name (from [lrange $names 0 2])"
          continue
        }
        lappend kept $name
      }
      set lines $kept
    }
    set channel [open $report_dir/check_setup[string map {- _} $flag].rpt w]
    puts $channel [join $lines \n]
    close $channel
    lappend counts [llength $lines]
  }
  set channel [open $report_dir/set_apart.rpt w]
  puts $channel [join $set_apart \n]
  close $channel
  set status [expr {[tcl::mathop::+ {*}$counts] == 0 ? "PASS" : "FAIL"}]
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  set line [format "%-8s %-6s %-10s %13d %8d %8d %6d %9d %-6s %7.0f" $::env(MODE) $::env(CORNER) \
    $::env(CORE_PARASITICS) {*}$counts $status $seconds]
  set channel [open $report_dir/summary.txt w]
  puts $channel $line
  close $channel
  puts $line
  exit [expr {$status eq "PASS" ? 0 : 2}]
}

# PHASE SKEW
# Each register's clock arrival is taken midway between its early and late
# arrival, as the constraints' helper does, so that the derates do not count
# as skew.
if {$check eq "skew"} {
  with_output_to_variable clocks { report_clock_properties }
  set status PASS
  set rows {}
  set arrivals [open $report_dir/arrivals.txt w]
  foreach clock $::env(PHASE_CLOCKS) {
    if {![regexp -line "^$clock\\s+\[0-9.\]+\\s+(\[0-9.\]+)\\s" $clocks -> edge]} { error "no clock $clock in:\n$clocks" }
    set pins [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered]
    if {![llength $pins]} { error "$clock reaches no register" }
    if {[llength [all_registers -rise_clock [get_clocks $clock] -clock_pins -edge_triggered]] != [llength $pins]} {
      error "$clock triggers registers on its falling edge, which this check does not measure"
    }
    if {[llength [all_registers -clock [get_clocks $clock] -clock_pins -level_sensitive]]} {
      error "$clock reaches latches, which this check does not measure"
    }
    set earliest {}
    set latest {}
    foreach pin $pins {
      set name [get_full_name $pin]
      with_output_to_variable text { report_arrival -digits 3 $pin }
      if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at $name:\n$text"
      }
      set arrival [expr {($early + $late) / 2 - $edge}]
      puts $arrivals [format "%s %s %.1f %.1f %.1f" $clock $name [expr {$early - $edge}] [expr {$late - $edge}] $arrival]
      if {![llength $earliest] || $arrival < [lindex $earliest 0]} { set earliest [list $arrival $name] }
      if {![llength $latest] || $arrival > [lindex $latest 0]} { set latest [list $arrival $name] }
    }
    set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set result [expr {$spread <= $::env(SKEW_LIMIT) ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} { set status FAIL }
    lappend rows [list $clock [llength $pins] [lindex $earliest 0] [lindex $latest 0] $spread $result \
      [lindex $earliest 1] [lindex $latest 1]]
  }
  close $arrivals

  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  set channel [open $report_dir/summary.txt w]
  foreach row $rows {
    lassign $row clock registers earliest latest spread result first last
    set line [format "%-13s %-6s %-10s %9d %11.1f %9.1f %9.1f %8.1f %-6s %7.0f  %s  %s" $clock $::env(CORNER) \
      $::env(CORE_PARASITICS) $registers $earliest $latest $spread $::env(SKEW_LIMIT) $result $seconds $first $last]
    puts $channel $line
    puts $line
  }
  close $channel
  exit [expr {$status eq "PASS" ? 0 : 2}]
}

# SETUP AND HOLD
proc figure {command pattern} {
  with_output_to_variable text { {*}$command }
  if {![regexp -line $pattern $text -> value] || ![string is double -strict $value]} {
    error "unparsed output of '$command':\n$text"
  }
  return $value
}

# Each endpoint with negative slack and its worst slack, read back from the
# report that is kept. A line of no known form stops the check.
proc failing_ends {side file} {
  report_checks -path_delay $side -slack_max 0 -format end -group_path_count 100000000 \
    -endpoint_path_count 1 -no_line_splits -digits 3 > $file
  set worst {}
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach line [split $text \n] {
    if {[regexp {^(\S+)(?: \([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $line -> end required actual slack]} {
      if {$slack < 0 && (![dict exists $worst $end] || $slack < [dict get $worst $end])} { dict set worst $end $slack }
    } elseif {![regexp {^(\s*|No paths found\.|-+|Endpoint\s+Delay\s+Delay\s+Slack|\s+Required\s+Actual|\S+ group .+)$} $line]} {
      error "$file: unparsed line: $line"
    }
  }
  return $worst
}

set setup_slack [figure {report_worst_slack -max -digits 3} {^worst slack max (\S+)$}]
set hold_slack [figure {report_worst_slack -min -digits 3} {^worst slack min (\S+)$}]
set setup_tns [figure {report_tns -max -digits 3} {^tns max (\S+)$}]
set hold_tns [figure {report_tns -min -digits 3} {^tns min (\S+)$}]
set setup_ends [failing_ends max $report_dir/setup_endpoints.rpt]
set hold_ends [failing_ends min $report_dir/hold_endpoints.rpt]

# The endpoints read must add up to the total, or part of a list went unread.
foreach {side ends tns} [list setup $setup_ends $setup_tns hold $hold_ends $hold_tns] {
  set sum [tcl::mathop::+ 0.0 {*}[dict values $ends]]
  if {abs($sum - $tns) > 0.001 * [dict size $ends] + 0.01} {
    error "the $side endpoints add up to $sum ps, the total negative slack is $tns ps"
  }
}

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/hold_paths.rpt

set status [expr {$setup_slack >= 0 && $hold_slack >= 0 ? "PASS" : "FAIL"}]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set line [format "%-8s %-6s %-10s %9.1f %11.1f %10d %9.1f %11.1f %9d %-6s %7.0f" $::env(MODE) $::env(CORNER) \
  $::env(CORE_PARASITICS) $setup_slack $setup_tns [dict size $setup_ends] $hold_slack $hold_tns \
  [dict size $hold_ends] $status $seconds]
set channel [open $report_dir/summary.txt w]
puts $channel $line
close $channel
puts $line
exit [expr {$status eq "PASS" ? 0 : 2}]

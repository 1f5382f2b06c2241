# PIN ORDER
# Both long edges carry one slot sequence, so that bit b of every port lies
# in one column from north to south. For each bit, each port gives its
# in_flit pin and then its out_flit pin. Ports 0 to 7 are on the north edge
# and ports 8 to 15 on the south edge. The command pins sit in the middle of
# their port's edge, and the clock, test and scan pins on the south edge,
# each scan pair in the stripe of its chain. North leaves those slots empty.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set chains 12

proc bus_bits {block base} {
  set bits [dict create]
  foreach term [$block getBTerms] {
    if {[regexp "^${base}\\\[(\[0-9\]+)\\\]\$" [$term getName] -> index]} {
      dict set bits $index [$term getName]
    }
  }
  return $bits
}

set ports [dict size [bus_bits $block ctl_in_en]]
set slice [expr {[dict size [bus_bits $block in_flit]] / $ports}]
set north_ports [expr {$ports / 2}]

# Command pins by port, from every ctl_* bus
set command [dict create]
foreach base [lsort -unique [lmap term [$block getBTerms] {
  if {[regexp {^(ctl_[a-z_]+)\[} [$term getName] -> base]} { set base } else continue
}]] {
  set bits [bus_bits $block $base]
  set per_port [expr {[dict size $bits] / $ports}]
  foreach index [lsort -integer [dict keys $bits]] {
    dict lappend command [expr {$index / $per_port}] [dict get $bits $index]
  }
}

# SLOTS
set middle_north {}
set middle_south {}
for {set port 0} {$port < $ports} {incr port} {
  if {$port < $north_ports} {
    lappend middle_north {*}[dict get $command $port]
  } else {
    lappend middle_south {*}[dict get $command $port]
  }
}
lappend middle_south clk scan_en test_mode
while {[llength $middle_north] < [llength $middle_south]} { lappend middle_north "" }
while {[llength $middle_south] < [llength $middle_north]} { lappend middle_south "" }

# Scan pair k goes before the bit column in the middle of stripe k.
set scan_column [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  dict lappend scan_column [expr {int(($chain + 0.5) * $slice / $chains)}] $chain
}

set north {}
set south {}
for {set bit 0} {$bit < $slice} {incr bit} {
  if {$bit == $slice / 2} {
    lappend north {*}$middle_north
    lappend south {*}$middle_south
  }
  if {[dict exists $scan_column $bit]} {
    foreach chain [dict get $scan_column $bit] {
      lappend north "" ""
      lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  for {set port 0} {$port < $ports} {incr port} {
    set index [expr {$port * $slice + $bit}]
    if {$port < $north_ports} {
      lappend north "in_flit\[$index\]" "out_flit\[$index\]"
    } else {
      lappend south "in_flit\[$index\]" "out_flit\[$index\]"
    }
  }
}
if {[llength $north] != [llength $south]} {
  utl::error FLW 930 "pins: edges have [llength $north] and [llength $south] slots"
}

# PLACEMENT
# Slots alternate between M3 and M5 and sit on tracks, with at least one
# free track between two pins of a layer.
set layers {M3 M5}
set tracks [dict create]
foreach layer $layers {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  dict set tracks $layer [lmap x [$grid getGridX] { expr {double($x) / $dbu} }]
}

set edge_space 0.5
set left [expr {double([$die xMin]) / $dbu + $edge_space}]
set right [expr {double([$die xMax]) / $dbu - $edge_space}]
set slots [llength $south]
set pitch [expr {($right - $left) / $slots}]

set positions {}
set used [dict create M3 -2 M5 -2]
for {set slot 0} {$slot < $slots} {incr slot} {
  set layer [lindex $layers [expr {$slot % 2}]]
  set grid [dict get $tracks $layer]
  set step [expr {[lindex $grid 1] - [lindex $grid 0]}]
  set target [expr {$left + ($slot + 0.5) * $pitch}]
  set track [expr {int(round(($target - [lindex $grid 0]) / $step))}]
  set track [expr {max($track, [dict get $used $layer] + 2)}]
  if {$track >= [llength $grid]} {
    utl::error FLW 931 "pins: $layer runs out of tracks at slot $slot of $slots"
  }
  dict set used $layer $track
  lappend positions [list $layer [lindex $grid $track]]
}

set top [expr {double([$die yMax]) / $dbu}]
set bottom [expr {double([$die yMin]) / $dbu}]
foreach {edge y names} [list north $top $north south $bottom $south] {
  for {set slot 0} {$slot < $slots} {incr slot} {
    set name [lindex $names $slot]
    if {$name eq ""} continue
    lassign [lindex $positions $slot] layer x
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}

# CHECK
set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {![llength [$term getBPins]]} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} {
  utl::error FLW 932 "pins: [llength $unplaced] ports have no place, such as [lindex $unplaced 0]"
}
utl::info FLW 933 [format "pins: %d slots a edge at %.3f um, %d ports" $slots $pitch \
  [expr {[llength [lsearch -all -not $north ""]] + [llength [lsearch -all -not $south ""]]}]]

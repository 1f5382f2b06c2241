# TEST-MODE TREE
#
# test_mode is held by case analysis in every mode, so the repairs leave its
# net with all its loads: the tiles' test_mode pins and the clock muxes'
# selects along the whole strip (2.1 ns of slew at u_tile7 in the second
# and third routed tops). The net is cut into one segment for each pair of
# tiles, east to west: each segment's buffer drives the loads within its
# pair's stretch and the next segment's buffer, so no wire is much longer
# than two tiles.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net [[[$block findInst u_tile0] findITerm test_mode] getNet]
if {$net == "NULL"} {
  utl::error FLW 981 "u_tile0/test_mode has no net."
}
set net_name [$net getName]
set segments $::env(TEST_MODE_SEGMENTS)
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $segments}]

# Loads of the net, by segment of the strip.
set loads [dict create]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set box [[$iterm getInst] getBBox]
  if {[[$iterm getInst] isBlock]} {
    set box [$iterm getBBox]
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set segment [expr {min($segments - 1, int(($x - [$die xMin]) / $width))}]
  dict lappend loads $segment "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set next_input {}
for {set segment [expr {$segments - 1}]} {$segment >= 0} {incr segment -1} {
  set pins [expr {[dict exists $loads $segment] ? [dict get $loads $segment] : {}}]
  if {$next_input ne ""} {
    lappend pins $next_input
  }
  if {![llength $pins]} {
    continue
  }
  # The buffer stands in the south channel, in the middle of its stretch.
  set x [expr {([$die xMin] + ($segment + 0.5) * $width) / $dbu}]
  set y 6.0
  set buffer [insert_buffer -buffer_cell $::env(TEST_MODE_BUFFER) -load_pins [get_pins $pins] \
    -location [list $x $y] -buffer_name test_mode_seg$segment -net_name test_mode_seg$segment]
  set cell [get_cells test_mode_seg${segment}*]
  set next_input "[get_full_name [lindex $cell 0]]/A"
  puts [format "test_mode segment %d: %d loads at x = %.1f um" $segment [llength $pins] $x]
}
# Kept once the chain stands, so that the later repairs leave it.
set_dont_touch [get_cells test_mode_seg*]

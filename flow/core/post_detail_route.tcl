# CONTINUED ROUTE
# Where the route leaves markers, they are mended (ECO_HOOKS) and the router
# is called again on the same arguments; it goes on from its own wires, as
# its report on the top advises. At most DETAILED_ROUTE_CALLS calls in all,
# and none after a call that did not lower the count.
source $::env(ECO_HOOKS)

proc route_marker_count { report } {
  if { ![file exists $report] } {
    utl::error FLW 941 "The router wrote no report $report."
  }
  set f [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $f]]
  close $f
  return $count
}

set route_report $::env(REPORTS_DIR)/5_route_drc.rpt
set markers [route_marker_count $route_report]
set calls 1
utl::info FLW 942 "Router call $calls: $markers markers."
while { $markers > 0 && $calls < $::env(DETAILED_ROUTE_CALLS) } {
  set mended [mend_route_markers]
  utl::info FLW 943 "Left after mending: $mended markers."
  if { $mended == 0 } {
    drt::check_drc -output_file $route_report
    set markers 0
    break
  }
  detailed_route {*}$::all_args
  incr calls
  set left [route_marker_count $route_report]
  utl::info FLW 942 "Router call $calls: $left markers."
  if { $left >= $markers } {
    set markers $left
    break
  }
  set markers $left
}

# The routed layout is kept whether or not markers are left, so that the
# later steps judge its routes. The stock step stops after this hook when
# nets stay unrouted, and writes no database then.
write_db $::env(RESULTS_DIR)/5_2_detail.odb

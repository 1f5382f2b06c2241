read_db $::env(ODB)

# TIMING SETUP
# Clocks are propagated, and the port budgets follow the tree.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set parasitics $::env(PARASITICS)
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $parasitics
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set mode $::env(MODE)
set report [open $::env(REPORT) w]
proc line {text} {
  upvar report report
  puts $report $text
  puts $text
}

# SLACK
foreach {corner side check} {slow max setup fast min hold} {
  line [format "%s_%s_wns_ps %.1f" $mode $check [worst_slack -$side -corner $corner]]
  line [format "%s_%s_tns_ps %.1f" $mode $check [total_negative_slack -$side -corner $corner]]
}

# LIMITS
foreach {limit option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
  with_output_to_variable text { report_check_types $option -violators }
  set count [llength [regexp -all -inline -line {^\S+\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $text]]
  line [format "%s_%s_violations %d" $mode $limit $count]
}

# CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set instances 0
set physical 0
foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
line [format "instances %d" $instances]
line [format "logic_instances %d" [expr {$instances - $physical}]]
line [format "cell_area_um2 %.1f" $cell_area]
line [format "utilisation_cells_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
close $report

# PATHS
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} -digits 1
report_clock_skew -corner slow
report_clock_skew -corner fast
report_clock_latency

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(SET_RC)
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_delay -violators > $::env(REPORT_DIR)/failing_ends.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORT_DIR)/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/electrical.rpt

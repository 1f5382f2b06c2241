# ONE CORNER
# With several corners loaded, the view would take the slow corner's clock
# to output, so each corner gets a session of its own.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
source $::env(SET_RC)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The model carries the tree's own delay, not a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name xbar_core_$::env(CORNER) $::env(LIB)
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1

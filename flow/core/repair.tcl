define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DB_IN)
read_sdc $::env(SDC)
source $::env(SET_RC)
set_dont_use $::env(DONT_USE_CELLS)

# TIMING REPAIR
estimate_parasitics -placement
report_wns
report_tns
# The tile row sets the die, so cell area costs little here. At the default
# price of area the repair took back every buffering step.
set_opt_config -area_per_period 10
# Rebuilt cones of logic timed well inside the repair but worse in full, so
# the whole repair was taken back. Sizing, buffering and cell moves stay.
repair_timing -repair_tns 100 -skip_remap

# The first round stops at the pace of the loop's worst ends. A second round
# takes on the ends that are within reach.
set_opt_config -close_reachable 1
repair_timing -repair_tns 100 -skip_remap

# LEGALISATION
detailed_placement
check_placement
estimate_parasitics -placement
report_wns
report_tns
write_db $::env(DB_OUT)

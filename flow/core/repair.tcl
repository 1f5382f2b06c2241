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
repair_timing -repair_tns 100

# LEGALISATION
detailed_placement
check_placement
estimate_parasitics -placement
report_wns
report_tns
write_db $::env(DB_OUT)

# REPAIR ON THE GLOBAL ROUTES
# The flow's own repair remaps logic and, on this top, took its repair back,
# so it is skipped. Only slew and load are repaired here: every buffer added
# at this stage went into channels that already overflow (a first run with
# setup and hold repair here grew the overflow from 61k to 215k tracks).
set ::clock_tree_built 1
source $::env(CORE_FUNC_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
report_wns
report_tns
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_wns
report_tns

# REPAIR ON THE GLOBAL ROUTES
# The flow's own repair remaps logic and, on this top, took its repair back,
# so it is skipped and the placement's settings are used here instead.
set ::clock_tree_built 1
source $::env(CORE_FUNC_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
report_wns
report_tns
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
set_opt_config -area_per_period 10
repair_timing -setup -repair_tns 100 -skip_remap -setup_margin 0
# The cap on hold buffers ends the repair with an error once reached,
# which leaves the buffers in place and is not a fault here.
catch { repair_timing -hold -hold_margin $::env(CORE_HOLD_MARGIN) -max_buffer_percent $::env(CORE_HOLD_BUFFER_PCT) }
detailed_placement
global_route -end_incremental -allow_congestion

# SCAN ENABLE TREES
# Repaired again in capture, for slew and for hold at the SE pins.
unset_case_analysis [get_ports scan_en]
source $::env(CORE_CAPTURE_SDC)
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
# The cap on hold buffers ends the repair with an error once reached,
# which leaves the buffers in place and is not a fault here.
catch { repair_timing -hold -hold_margin $::env(CORE_HOLD_MARGIN) -max_buffer_percent $::env(CORE_HOLD_BUFFER_PCT) }
detailed_placement
global_route -end_incremental -allow_congestion

# The saved constraints must be the functional ones.
source $::env(CORE_FUNC_SDC)
estimate_parasitics -global_routing
report_wns
report_tns

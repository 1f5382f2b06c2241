# SCAN ENABLE TREE
# The flow's repair on the global routes runs in the functional mode, where
# scan_en is constant, so its tree is repaired again in capture, for slew and
# for hold at the SE pins.
set ::clock_tree_built 1
# Reading the capture constraints leaves the earlier case analysis on
# scan_en in force, so it is taken off first.
unset_case_analysis [get_ports scan_en]
source $::env(TILE_CAPTURE_SDC)
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing_helper -hold
detailed_placement
global_route -end_incremental

# The saved constraints must be the functional ones.
source $::env(TILE_FUNC_SDC)
estimate_parasitics -global_routing

# FUNCTIONAL TIMING
# The port budgets count from the registers' mean clock arrival, which the
# constraints can measure only once the trees stand. The repair keeps the
# settings of the placement's repair: no remapping, and a low price of area.
# The test modes are repaired later in a session of their own, because their
# phase clocks are divided, and with two corners loaded a divided clock gets
# the slow corner's latency up to its divider at the fast corner too, which
# shows hold misses that do not exist.
set ::clock_tree_built 1
source $::env(CORE_FUNC_SDC)
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
source $::env(CORE_FLOW_DIR)lock_clock_cells.tcl
set_opt_config -area_per_period 10
# Ports under case analysis (test_mode, scan_en) keep all their loads in the
# placement's repair, so test_mode crossed the strip unbuffered to the clock
# muxes and every tile (2.2 ns of slew at the far tile in the first routed
# top). They are buffered here like any other net.
repair_design -case_ports -slew_margin 10 -cap_margin 10
source $::env(CORE_FLOW_DIR)test_mode_tree.tcl
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_remap -setup_margin 0
# Hold is repaired in a session with the fast corner alone (core.mk,
# flow/core/repair_func_hold.tcl), because in this one the tiles' fast
# arcs read as slow ones.
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns

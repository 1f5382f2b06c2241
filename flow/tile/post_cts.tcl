# FUNCTIONAL TIMING
# The port budgets count from the registers' mean clock arrival, which the
# constraints can measure only once the tree stands.
set ::clock_tree_built 1
source $::env(TILE_FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# SCAN SHIFT HOLD
# Chains are stitched by location, so most QN to SI wires are short.
source $::env(TILE_SHIFT_SDC)
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement

# SCAN ENABLE TREE
# The functional and shift modes hold scan_en by case analysis, so their
# repairs see neither the slew of its tree nor hold at its SE pins. Capture
# times both, so the tree is repaired in that mode, last.
# Reading the capture constraints leaves the earlier case analysis on
# scan_en in force, so it is taken off first.
unset_case_analysis [get_ports scan_en]
source $::env(TILE_CAPTURE_SDC)
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# The later stages read the saved constraints, which must be the functional ones.
source $::env(TILE_FUNC_SDC)
estimate_parasitics -placement

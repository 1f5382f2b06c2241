# FUNCTIONAL HOLD AT THE FAST CORNER
# One corner in this session, as sign-off times it. With both corners
# loaded in the flow's session, the tiles' fast timing arcs read as slow
# ones: there all flit outputs met hold after the tiles' clocks were placed,
# and in a fast-corner session of the same layout they missed it by 86 to
# 117 ps. The tiles' clocks are placed and functional hold is repaired here.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)
source $::env(SET_RC)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(TILE_CLOCKS_TCL)
detailed_placement
source $::env(LOCK_CLOCK_CELLS_TCL)
estimate_parasitics -placement
# The cap on hold buffers ends the repair with an error once reached,
# which leaves the buffers in place and is not a fault here.
catch { repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PCT) }
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1
write_db $::env(DB_OUT)

# HOLD AFTER THE TREES, ALL MODES AT ONCE
# One session with the slow and fast corners and the implementation
# constraints, which hold the functional and the test modes together
# (constraints/xbar_core_impl.sdc). Each path is thus repaired with its
# functional setup at the slow corner in view: the repair adds no buffer
# that would break setup, so test-mode hold is never bought with functional
# setup. flow/core/check_merged.tcl has compared the merged slack with the
# per-mode figures on this layout before.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DB_IN)
source $::env(SET_RC)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(IMPL_SDC)
set_propagated_clock [all_clocks]
source $::env(LOCK_CLOCK_CELLS_TCL)

# The repair leaves the release of rst_n alone. In the test modes its
# removal check at the core's reset synchroniser pairs a test_clk edge with
# a phase-0 edge of the same test_clk edge, but the phases stand still while
# rst_n is low and first rise two test_clk edges after the release
# (interface specification, Test mode). In the first routed top the repair
# put 40 buffers (1.58 ns at the slow corner) on rst_n for it. The sign-off
# still reports the test modes' removal checks.
set_false_path -hold -from [get_ports rst_n]

# No electrical repair here: with rst_n and the retimed scan enables timed
# in every mode it put long chains of weak buffers on rst_n and the tile
# command bus (rst_n to the test-clock reset synchroniser -1,548 ps, tile
# control inputs -653 ps on the tree stage of the ninth placement).

report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
# The cap on hold buffers ends the repair with an error once reached,
# which leaves the buffers in place and is not a fault here.
catch { repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PCT) }
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
write_db $::env(DB_OUT)

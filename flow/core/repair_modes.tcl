# One corner per session, so that the phase clocks' latencies are the
# corner's own.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)
source $::env(SET_RC)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1

# FUNCTIONAL CELLS KEPT
# This session sees neither the functional mode nor the slow corner, so its
# repairs may add cells but not resize or remove those that are there. When
# it could, it left the synchronous reset's tree 2.47 ns late at SS in the
# functional mode (runs/core-cts-2.rst); kept, the same layout lost 623 ps
# of functional setup here instead of 2.03 ns, with the same test-mode hold
# and fewer slew misses in capture (228 against 681).
set kept_here {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend kept_here $inst
  }
}

# SCAN SHIFT HOLD
# Hold between the flops of one phase, and from each phase to the next.
read_sdc $::env(SHIFT_SDC)
# The repair leaves the release of rst_n alone. The test modes time it
# against the mean arrival of test_clk, and its removal check at the core's
# reset synchroniser pairs it with a phase-0 edge of the same test_clk edge.
# The phases stand still while rst_n is low and first rise two test_clk
# edges after the release (interface specification, test mode), but the
# repair cannot see that: in the first routed top it put 40 buffers on
# rst_n, 1.58 ns at the slow corner, against the functional mode's bound of
# one core period. The sign-off still reports the test modes' removal checks.
set_false_path -hold -from [get_ports rst_n]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The cap on hold buffers ends the repair with an error once reached,
# which leaves the buffers in place and is not a fault here.
catch { repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PCT) }
detailed_placement

# SCAN ENABLE TREES
# The functional and shift modes hold scan_en by case analysis, so their
# repairs see neither the slew of the retimed enables' trees nor hold at
# their SE pins. Capture times both, so the trees are repaired there, last.
# The earlier case analysis on scan_en stays in force unless taken off.
unset_case_analysis [get_ports scan_en]
read_sdc $::env(CAPTURE_SDC)
set_false_path -hold -from [get_ports rst_n]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
# The cap on hold buffers ends the repair with an error once reached,
# which leaves the buffers in place and is not a fault here.
catch { repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PCT) }
detailed_placement
check_placement -verbose
foreach inst $kept_here {
  $inst setDoNotTouch 0
}
write_db $::env(DB_OUT)

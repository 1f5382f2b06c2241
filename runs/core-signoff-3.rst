Whole sign-off of the first routed top, run to its end
======================================================

Layout of ``core-route-1.rst`` (commit f71097f), kept in
``build/snap/core-route-1`` and judged with ``signoff run
signoff/xbar_core.toml -j 4 -D final=build/snap/core-route-1 --out
build/signoff/xbar_core``, with the configuration of commit 0073eff (its
``[vars]`` entry, the APB and crossing lists and the held SE pins of
60fba80, and the corrected power workload). The run took 2 h 4 min and
ended ``SIGNOFF FAIL``.

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, equiv, macros,
         parasitics, corners, rtl, crossings, coverage, bench, gatesim,
         mutants, goals                                       (17 checks)
   FAIL  power, levels: only their pending rows failed ("nothing fails
         under the pending row"); power is 99.96 mW
   OPEN  lvs          6 of 7 items passed
   OPEN  electrical   10 of 19 items passed
   OPEN  slack        42 of 72 items passed
   OPEN  ir           1 of 2 items passed
   OPEN  routing      4 of 44 items passed
   OPEN  drc          3 of 12 items passed
   OPEN  sdc, exceptions, clocks, constrained: not judged, the constraint
         audit of shift and capture at SS ran out of its 60 minutes
   OPEN  record       no row for xbar_core in runs/signoff.csv
   N/A   frozen, antenna, rebuilt, faults

   figures: power_mw=99.963 setup_slack_ns=-1.6727 hold_slack_ns=-0.25048
            cell_area_um2=8412.1 die_area_um2=66412 wire_length_um=1.1314e+06

Failures by class
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Class
     - Figures and cause
   * - setup
     - func SS -1.673 ns at 6,842 of 17,545 endpoints (``req_class[91]`` to
       a request bank register); output setup -250 ps at ``out_valid[13]``.
       The loop misses by 162 ps at placement; the shorted routes' detours
       come on top.
   * - hold
     - func SS -250 ps at 722 endpoints (request bank QN to SI); output
       hold -179 ps at 7,782 outputs, the tiles' ``out_flit`` straight to
       the ports, because the tiles clocked before the top's flops.
   * - recovery, removal
     - ``rst_n`` into the core's reset synchroniser -566 ps at SS: 40 hold
       buffers of the test-mode repair on ``rst_n``; the shift generator's
       reset into its retiming flops -38 ps at FF.
   * - electrical
     - 1,302 pins over the slew limit at SS; worst ``test_mode`` at
       ``u_tile7`` and ``u_clk_mux3``, 2.21 ns against 0.32 ns, unbuffered.
   * - IR drop at full load
     - VDD 2.342% (16.4 mV at a clock leaf buffer at the north edge, x = 370
       um) against 1.92%; VSS 1.739% passes. Static, from the 123 bump
       shapes on M9. Maps: ``doc/images/xbar_core_ir_vdd.png`` and
       ``_vss.png`` (``make core-ir-maps``).
   * - routing, drc, lvs
     - 40 of 44 routing rules broken (the router's 246,777 markers), 9 of
       12 deck rules (M4.S.2 11,552, V6.S.1-2-3 4,907, M6.S.2 3,186 and
       more, on 143 of the die's 715 windows), 715 shorts between nets.
   * - constraints audit
     - the audit of shift and capture at SS had not finished after 60
       minutes; the functional one took 56. The likely cause: the test
       modes timed ``rst_n`` from the mean arrival of registers whose
       clocks its release starts, and the timer's search from such an input
       does not end. 18c254c times ``rst_n`` from the ``test_clk`` pin and
       raises patience to 6; with it the shift audit of ``core-route-3``
       ended after 54 minutes.

Items mended since the run of ``core-signoff-2.rst``: structure, rtl and
crossings pass with the listed APB bits, handshake and resets; power is
measured (the workload name is that of the bench's run).

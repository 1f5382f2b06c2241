Whole sign-off of the top before it has a layout
================================================

Commit 3b0fd5b with the record of the tile (later commits up to the pending
list changed only documents), ``signoff run signoff/xbar_core.toml -j 4``,
run to see which checks the top passes from its sources and its
synthesized netlist alone. The top has no final DEF, GDS or netlist, so every
check that reads them stops at once with "there is no file
build/xbar_core/final/xbar_core.def". The checks that read the sources, the
benches and the synthesized netlist pass: lock, design, size (34,235 cells
at synthesis), bench (16 items with the test-mode bench), coverage, mutants
(29 of 30, and 20 of 20 in control logic; 26 of 30 by the design's own bench
alone) and the throughput goal (628 against at least 500). The gate-level
runs on the synthesized netlist pass, and those on the final netlist cannot
start.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   ERROR rtl          0 of 1 items passed, 0 s
   ERROR structure    0 of 1 items passed, 0 s
   ERROR placement    0 of 1 items passed, 0 s
   ERROR routing      0 of 1 items passed, 0 s
   ERROR macros       0 of 1 items passed, 0 s
   ERROR grid         0 of 1 items passed, 0 s
   ERROR antenna      0 of 1 items passed, 0 s
   ERROR drc          0 of 1 items passed, 0 s
   ERROR ir           0 of 1 items passed, 0 s
   ERROR lvs          0 of 1 items passed, 0 s
   ERROR crossings    0 of 1 items passed, 0 s
   ERROR power        0 of 1 items passed, 0 s
   ERROR parasitics   0 of 1 items passed, 0 s
   ERROR slack        0 of 1 items passed, 0 s
   ERROR clocks       0 of 1 items passed, 0 s
   ERROR electrical   0 of 1 items passed, 0 s
   ERROR sdc          0 of 1 items passed, 0 s
   ERROR constrained  0 of 1 items passed, 0 s
   ERROR exceptions   0 of 1 items passed, 0 s
   ERROR corners      5 of 6 items passed, 0 s
   ERROR equiv        0 of 1 items passed, 10 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 88 s
   PASS  coverage     3 of 3 items passed, 90 s
   ERROR gatesim      11 of 12 items passed, 103 s
   PASS  mutants      2 of 2 items passed, 348 s
   ERROR levels       0 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL xbar_core (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, record; not applicable: frozen, rebuilt, faults

Each failing check stands in ``signoff/pending`` with its reason.

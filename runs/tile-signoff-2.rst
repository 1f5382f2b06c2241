Sign-off of the 296-row tile
============================

Commit 3723c71, ``signoff run signoff/xbar_tile.toml -j 4`` on the tile of
``make tile`` after the tile was made 296 rows tall. The bench runs as the
top's bench with ``u_tile0`` as the tile, and the bench now gives both
resets a falling edge at start-up.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Check
     - Verdict
     - Figures
   * - slack, corners, clocks, electrical
     - pass
     - setup +292 ps at SS, hold +9.4 ps at FF, in every mode
   * - sdc, constrained, exceptions
     - pass
     - 
   * - placement, grid, routing, drc, lvs
     - pass
     - 0 router markers, 0 judged DRC markers on 36 of 64 windows
   * - power, ir
     - pass
     - 8.39 mW, drop 0.249% against 0.48%
   * - equiv, rtl, structure, crossings, size
     - pass
     - 
   * - bench, coverage, gatesim, mutants
     - pass
     - gatesim 24 of 24 runs, from random starts and from all ones
   * - record
     - error
     - no row in ``runs/signoff.csv`` before this run

The first rebuild at the new height failed capture-mode hold at FF by 18.6 ps
on one path, ``scan_en`` to the test pin of an input clock gate. No repair
step had timed hold on ``scan_en``, because the functional and shift modes
hold it constant and the capture step repaired slew only. The capture step
after the clock tree and after global route now also repairs hold, at a cost
of 272 buffers (0.6% of the area).

Against the first sign-off, gatesim now passes from the all-ones start,
because the bench's resets fall on an edge at start-up, and the mutant check
ran on the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 25 25

   * - Figure
     - 320 rows
     - 296 rows
   * - Die
     - 68.688 x 86.4 um
     - 74.304 x 79.92 um
   * - Cells, routed without fill
     - 24,680
     - 24,983
   * - Setup WNS, SS
     - +281 ps
     - +292 ps
   * - Hold WNS, FF
     - +8.7 ps
     - +9.4 ps
   * - Power, workload window
     - 8.43 mW
     - 8.39 mW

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

A second whole run on the same tile with ``--record`` wrote the main figures
to ``runs/signoff.csv`` and gave the verdict below (the lines of its report,
in the order the checks finished):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 6 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 12 s
   PASS  design       14 of 14 items passed, 24 s
   PASS  lvs          7 of 7 items passed, 40 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  equiv        5 of 5 items passed, 100 s
   PASS  parasitics   3 of 3 items passed, 263 s
   PASS  slack        45 of 45 items passed, 263 s
   PASS  corners      14 of 14 items passed, 263 s
   PASS  electrical   19 of 19 items passed, 263 s
   PASS  crossings    4 of 4 items passed, 328 s
   PASS  routing      6 of 6 items passed, 390 s
   PASS  rtl          5 of 5 items passed, 415 s
   PASS  power        3 of 3 items passed, 501 s
   PASS  ir           2 of 2 items passed, 590 s
   PASS  coverage     2 of 2 items passed, 615 s
   PASS  bench        14 of 14 items passed, 620 s
   PASS  drc          3 of 3 items passed, 762 s
   PASS  gatesim      24 of 24 items passed, 776 s
   PASS  mutants      1 of 1 items passed, 794 s
   PASS  clocks       15 of 15 items passed, 857 s
   PASS  exceptions   3 of 3 items passed, 857 s
   PASS  constrained  26 of 26 items passed, 857 s
   PASS  sdc          29 of 29 items passed, 859 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xbar_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

IR maps
-------

``scripts/ir_map.py`` draws the worst drop in each 0.5 um square from the ir
check's per-pin voltages (``build/signoff/xbar_tile/ir/VDD.voltage.csv`` and
``VSS.voltage.csv`` of the run above), with the 0.48% limit at the top of the
colour scale (red). The worst drop is 1.74 mV (0.249%) on VDD and 1.61 mV
(0.230%) on VSS, at the typical corner's 0.7 V. Black squares hold no pin.
Maps for the shift windows have not been made.

.. image:: ../doc/images/xbar_tile_ir_vdd.png
   :alt: VDD drop of the tile at full load

.. image:: ../doc/images/xbar_tile_ir_vss.png
   :alt: VSS rise of the tile at full load

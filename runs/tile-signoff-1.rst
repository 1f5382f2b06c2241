First whole sign-off of the tile
================================

Commit b375779, ``signoff run signoff/xbar_tile.toml -j 4`` on the routed
tile of ``make tile`` at ``SKID_DEPTH`` 2. The bench ran as the top's bench
with ``u_tile0`` as the tile.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Check
     - Verdict
     - Figures
   * - slack, corners, clocks
     - pass
     - setup +281 ps, hold +8.7 ps, all three modes at SS, TT and FF; clock
       latency 234 ps, skew 9.9 ps
   * - electrical, sdc, constrained, exceptions
     - pass
     - 34,500 timed endpoints, 5 exceptions
   * - placement, grid, routing, drc, lvs
     - pass
     - die 5,934.6 um2, 0 router markers, 0 DRC markers on 36 of 63 windows
   * - power, ir
     - pass
     - 8.43 mW in the workload's full-load window, drop within 0.48%
   * - equiv, rtl, structure, crossings, size
     - pass
     - 17,245 synthesized cells
   * - bench, coverage
     - pass
     - 
   * - gatesim
     - fail
     - every run fails from the all-ones start, see below
   * - mutants
     - error
     - the RTL of the top changed during the run, so the bench did not build
   * - record
     - error
     - no row in ``runs/signoff.csv`` yet

The first sign-off of the routed tile with only the layout groups had failed
electrical on 17 pins of the ``scan_en`` tree (0.413 ns of slew against
0.32) and structure on the unread ``test_mode`` input. The tree had been
repaired only under constraints that hold ``scan_en`` constant. The capture
constraints' repair now runs last, after the tree and after global route,
and ``test_mode`` is listed as an intended unread input.

From the all-ones start, the assertion that a skid's waiting count stays
within ``SKID_DEPTH`` fires at the first clock edge. The flops of the reset
synchroniser start at one, and ``rst_n`` starts low without an edge, so the
synchroniser clears only at the first clock edge, where the assertion has
already sampled a running core with an all-ones count. The bench must give
``rst_n`` a falling edge at the start. This is a fault of the bench's start,
not of the tile, and it is open.

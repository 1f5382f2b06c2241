Release 1.0: make signoff and make views from a clean checkout
==============================================================

**Release 1.0 is commit 5449aec** for everything that the build and the
sign-off read. The commits after it change the records, the README, the
wording of ``signoff/pending``, the header of ``scan_chains.txt``, the
equivalence netlist writer, and add one ``[[crossing]]`` entry (below);
none of them changes a layout.

The top is not signed off: only SIGNOFF PASS is signed off, and the top's
run below does not give it.

Procedure
---------

A clone of the repository in a folder of its own, with ``build/`` linked
to an empty folder, on this machine (15 cores, 47 GB):

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 40

   * - Commit
     - Command
     - Time
     - Result
   * - db20bf5
     - ``make views``
     - 33 min
     - exit 0; every view of both levels and ``scan_chains.txt`` (106
       chains, 39,535 flops); the top's route 52 then 0 markers, final DEF
       equal to that of ``build/``
   * - 5dab6d9
     - ``make core``
     - 29 min
     - exit 0; redid the top from its floorplan (the stamp weakness in
       ``runs/core-route-6.rst``); final DEF equal to that of ``build/``
   * - 5449aec
     - ``make signoff``
     - see below
     - started 2026-12-25 00:34:38 UTC
   * - 5449aec
     - ``make views``
     - 82 s
     - exit 0, views rebuilt from the final layouts of that commit

The views of ``make views`` (in ``build/views``): the tile's abstract LEF
and pin order, Liberty at SS, TT and FF, final netlist, SPEF, GDS and the
SDC of each mode; the top's database, GDS with the eight tiles merged,
abstract LEF and pin order, Liberty at SS and FF, final netlist, SPEF and
the SDC of each mode; ``scan_chains.txt``.

xbar_tile: SIGNOFF PASS
-----------------------

``signoff run signoff/xbar_tile.toml -j 4``, 26 min: 27 checks passed; not
applicable: lock (the clone has no copy of the locked limits beside it;
``signoff lock`` in the working repository: LOCK PASS), frozen, macros,
antenna, rebuilt, levels, faults.

.. code-block:: text

   setup +202.3 ps (func SS)    hold +8.4 ps (func FF)
   power 8.58 mW                IR 0.318%
   DRC 0 (13,696 stock markers not judged)    router violations 0
   mutants 96.7%                lines 100%     628 flits/output/kcycle
   record: 21 of 21 figures within 2% of runs/signoff.csv

``make tile-ir-maps`` then drew the tile's maps (VDD 0.318%, VSS 0.301%).

xbar_core
---------

``signoff run signoff/xbar_core.toml -j 4``, from 01:00 UTC; stopped by
hand at 03:10 UTC so that the session could end with its records, after
2 h 10 min. Checks that had ended:

.. code-block:: text

   PASS  placement, size, structure, design, grid, equiv (6/6), lvs (7/7),
         rtl (6/6), macros, bench (17/17), coverage (3/3), routing (6/6),
         parasitics (3/3), corners, power (5/5), ir (2/2), drc (3/3, 86
         min), mutants (2/2)
   OPEN  slack 53 of 69, electrical 10 of 19 (pending rows)
   FAIL  crossings 10 of 11: 96 crossings from scan_in into the tiles'
         scan_in pins with no [[crossing]] entry
   FAIL  gatesim 23 of 24: final/test=test_mode,seed=1 fails from every
         start (1,172 errors; the synthesised netlist passes)
   N/A   lock (no locked limits beside the clone), frozen, rebuilt, antenna

Both failures were new to this run:

* crossings: since 1f05d14 the functional constraints cut every path from
  ``scan_in``, so the check takes the ports as asynchronous. Entry added
  after the release (0cb296f): the tiles' scan inputs as a static crossing
  in func, with the reason; ``signoff run --only crossings`` on the same
  layout: 12 of 12, the entry printed as not verified.
* gatesim: the out_flit slices of u_tile2 and u_tile3 (phase 1) first
  change at test_clk edge 27 after ``rst_n`` rose with ``scan_en`` high,
  where the bench expects edge 19, and the capture transfers that follow
  deliver wrong flits. The synthesised netlist passes the same run. A
  probe added to a copy of the sign-off's flattened netlist (rebuilt and
  run by hand) showed ``scan_en``, ``test_mode``, ``scan_in`` and ``clk``
  reaching u_tile2 and u_tile3 as they reach u_tile4 and u_tile5, whose
  slices change on time; the cause was not found. It stands in
  ``signoff/pending`` (996a407). ``make core-scan-shift`` on the final
  netlists, with clock-to-output delays in the cell models, passes
  (``runs/core-route-6.rst``), but it does not check the edge at which
  each slice first changes, so it does not stand in for this run.

Not finished: the constraint audit at SS, which the sdc, constrained,
exceptions and clocks checks need. The functional and shift audits had
run 1 h 49 min each when the run was stopped, and the capture audit had
not started (on the fourth route of ``runs/core-route-3.rst`` the same
audits took 1 h 42 min, about 2 h 50 min and over 3 h 12 min). So the
run gave no verdict, and levels, goals and record were not reached.
``make signoff`` stopped there (make: error 143), so the own checks after
it (the top's IR maps, the floorplan check, tile-equiv, core-reset-x,
tile-scan-shift) did not run in it. In the working build, on the same
final layouts: ``make core-reset-x`` with both levels' final netlists
passes, ``make tile-scan-shift`` passes, and the top's full-load IR maps
were drawn by ``scripts/ir_map.py`` from the partial sign-off run of
``runs/core-route-6.rst`` (0.520% / 0.519%).

signoff run --release
---------------------

* xbar_tile: ``signoff run signoff/xbar_tile.toml -j 4 --release --out
  build/signoff/tile-release`` in the working repository at 996a407 (its
  tile inputs unchanged since 82c1c91), 28 min: **SIGNOFF PASS**, 28
  checks passed, lock included (2 of 2 locked files equal); not
  applicable: frozen, macros, antenna, rebuilt, levels, faults; record 21
  of 21.
* xbar_tile again, after the test-mode bench changed (c4a37f1 to 7414b0e;
  the tile's bench is the main bench): ``signoff run
  signoff/xbar_tile.toml -j 4 --release --out build/signoff/tile-release2``
  in the working repository at f9761a6, 25 min: **SIGNOFF PASS**, 28
  checks passed, lock included; record 21 of 21.
* xbar_core: ``signoff run signoff/xbar_core.toml -j 8 --release --out
  build/signoff/xbar_core_release`` in the working repository at 4f482d9
  (design, flow and layout as 5449aec; the sign-off configuration with the
  crossing entry of 0cb296f and the pending rows of 996a407), started in
  a new session and stopped by hand after 3 h 13 min with no verdict.
  Every check but the constraint audit's had ended:

  .. code-block:: text

     PASS  lock (2/2), placement, size, structure, design, grid, equiv,
           crossings (12/12), macros, coverage, rtl, bench (17/17), lvs,
           parasitics, corners, power (5/5), routing (6/6), ir (2/2),
           mutants (2/2, 37 min), drc (3/3, 38 min)
     FAIL  electrical 10 of 19, slack 53 of 69, gatesim 23 of 24: the
           items that the pending rows hold, which the release bars count
           as failures
     N/A   rebuilt, frozen, antenna

  The audits at SS (sdc, constrained, exceptions, clocks) had run 3 h 01
  min: each had made its first pass over the top's 17,249 ports and
  32.7% (func), 14.1% (shift) and 12.5% (capture) of its second. At the
  rates measured then (79 to 87 ports a minute) shift and capture would
  have needed about 6.1 to 6.2 h, past their 6 h time-out (patience 6),
  and past what was left of the session, so the run was stopped. The
  pending rows for sdc, constrained, exceptions and clocks now say so,
  with our stand-in check (``make core-constraint-check``,
  ``runs/core-route-7.rst``).

Against the README
------------------

The README's table takes the top's figures from the sign-off groups run on
the same final layout in ``build/`` (``runs/core-route-6.rst``); the
release run gave the same worst functional setup (-172.3 ps at SS), the
same 54 slew pins at SS and, from its ir tables, the same VDD drop
(0.520%).

The scan nets over the tiles and half the M7 straps: the top routes clean again
===============================================================================

Starting point: the route of 46b08fa (``core-route-9.rst``), 92 markers
after the ECO's mend, all in the south channel under the west half of
``u_tile4`` and on M7 at that tile's south edge. This record keeps the
trials of this round, the causes that they showed, and the sign-off of the
layout that routes without markers.

``rst_n``'s input delay (94fd649)
---------------------------------

The functional constraints bounded ``rst_n`` only by ``set_max_delay``
from the port, and the sign-off's constraint audit listed ``rst_n`` as an
input without a delay (``core-route-9.rst``). ``rst_n`` now takes
``clk``'s ideal edge with no delay outside, as ``presetn`` takes
``pclk``'s. Synthesis reads the functional constraints and gave the same
netlist (33,767 cells, same digest), and the top's placement, trees and
global route came out as those of 46b08fa: 459 tracks of overflow placed,
566 after the trees, setup -209.5 ps on the global routes, and the global
route's electrical report with the same digest.

``signoff run --only sdc,constrained,exceptions,clocks -j 4`` with these
constraints on the final layout of 46b08fa (from the same synthesised netlist), from 03:12 UTC,
was stopped at 04:00 UTC: the func and shift audits had checked 3,504 and
2,403 of the 17,249 ports in their first pass. Its list of ports without
an input delay, which it writes before that pass and which on the
constraints of 46b08fa held ``rst_n``, is empty. It now lists two paths
from ``rst_n`` to the reset pins of the test clock's synchroniser among
the paths that start on ``clk`` and end on ``test_clk``; the functional
constraints bound them by the one-period ``set_max_delay`` from the port.

Where the route's markers came from
-----------------------------------

The top's east-west wires run in the two long channels and, over the
tiles, on M6 between the tiles' straps; M7 is the only vertical layer open
over the tiles. Read from the final DEF of 46b08fa:

* At x = 350 um the south channel carried 426 horizontal wires (M2 110,
  M4 191, M6 125) and M6 over ``u_tile4`` another 761.
* On M7 across the south edges of ``u_tile3`` and ``u_tile4``, 118 to
  151 wires crossed each 10 um between x 300 and 390 um, where M7 has 156
  tracks in 10 um and the straps (a pair of 0.416 um every 10.8 um) took
  about 15 of them. Of the 832 crossings between x 330 and 390 um, 387 belonged to
  nets whose pins all lie in the south channel: wires that left the full
  channel for M6 over the tile and came back.
* The global route after the trees had its vertical overflow over the
  tiles at the same place, one track in each gcell of M7 over ``u_tile4``
  between y 12.0 and 15.4 um: 172 tracks of vertical overflow over the
  tiles in all, where the top of ff436ff, which routed clean, had 53.
* Every tile has all 24 scan pins on its south edge, so the nets of the
  96 tile chains from and to the scan ports on the west edge all run east
  in the south channel; 80 of the about 740 nets with pins in the south
  channel that cross x = 350 um were such nets. The north channel has none.
* After the trees the rows of both long channels between x 300 and 350 um
  were 90 to 100% full (64 to 78% after placement). Of the top's 3,375
  hold buffers after the trees, 1,862 stood in that stretch, and 1,255 of
  the hold buffers lead to request-bank registers, whose request ports
  enter there. The rebuilt top of ff436ff had rows as full (90 to 101% in
  the south channel) and 3,520 hold buffers.

Trials
------

Each trial ran in a build of its own from floorplan to global route after
the trees (four threads); the routed ones went on with the committed
detailed route (eight threads, three router calls at most) and the ECO.

.. list-table::
   :header-rows: 1
   :widths: 36 12 14 14 24

   * - Trial
     - Placed overflow
     - After the trees
     - Setup, global routes
     - Router markers
   * - 46b08fa with ``rst_n``'s input delay (94fd649)
     - 459
     - 566 (over the tiles 172)
     - -209.5 ps
     - as 46b08fa: 129, 99, 82
   * - tile scan nets kept to M6 and M7 (480a1c8)
     - 468
     - 418 (124)
     - -158.3 ps
     - 115, 75, 71; 78 after the ECO's mend
   * - M7 kept back 35% in the gcell rows at each long tile edge (not
       committed)
     - 459
     - 4,101
     - -172.9 ps
     - not routed
   * - ``LOOP_DENSITY`` 0.65 (not committed)
     - 185
     - 3,210
     - -227.2 ps
     - not routed
   * - 480a1c8 with the kit's hold buffers (HB1xp67 to HB4xp67) freed for
       the hold repair (not committed)
     - 468
     - 627
     - -190.7 ps
     - not routed
   * - ff436ff built again (reference)
     - 1,339
     - 473 (53)
     - -299.9 ps
     - not routed here; 0 in ``core-route-7.rst``
   * - 480a1c8 with the M7 straps every 21.6 um (7fa5859)
     - 158
     - 165 (18)
     - -144.1 ps
     - 0 after the first call

The figure in brackets is the vertical overflow over the tiles, where only
M7 runs across.

Notes on the trials:

* The scan nets (200 nets on the tiles' scan pins) took 80 nets out of
  the south channel's stretch under ``u_tile4``: the channel's horizontal
  overflow after the trees fell from 324 to 149 tracks. Its router
  markers stayed at the same places: 44 of the 71 at ``u_tile4``'s south
  edge (36 of them M7 shorts) and 18 at the east end of the request pins
  (x 329 to 333 um, y 0 to 5 um).
* Keeping M7 back at the tile edges in the global route made its
  overflow elsewhere (2,482 tracks vertical in the south channel).
* A denser loop region placed with less overflow, but the repair after
  the trees then filled it.
* The hold repair took HB1xp67 for 1,747 of its 3,405 cells, which saved
  a little area (the rows between x 330 and 350 um at 93 to 96% instead of
  97%) and cost setup and overflow.
* The top's M7 straps, a VDD and VSS pair of 0.416 um every 10.8 um,
  took about a tenth of M7's tracks, at the tile edges too. One pair every
  21.6 um gave the router the room at the edges: after the trees the
  vertical overflow over the tiles fell from 124 to 18 tracks and the
  total from 418 to 165. The estimate of the full-load drop before routing
  (``make core-ir`` on the tree stage) rose from 0.78% to 1.06% against
  1.92%, and the shift windows' (``make core-shift-ir`` on the same stage)
  is 1.01% at most against 2.4%.

Both changes and ``rst_n``'s input delay are committed; the committed
flow at 7fa5859, built again from its floorplan in a build of its own,
gave the same global route after the trees (its electrical report has the
same digest as the trial's).

The final layout of 7fa5859
---------------------------

``make core-final`` at 7fa5859 in a build of its own, 04:00 to 04:38 UTC:
the first router call left no marker (its iterations came down to
single figures and then to none). The ECO's step on slow static nets
then ran for the first time since ff436ff: round 1 found 59 pins over their slew or capacitance
limit, put in 8 repeaters and sized or added 37 cells in all, and routed
70 nets again without a marker; round 2 put in 3 more repeaters, and
round 3 found no pin over. Its first round also put a delay cell at each
of 23 SI pins short of hold. The final DEF, GDS and netlist are byte for
byte those of the trial build of the same flow.

``make signoff CORE_SIGNOFF_ONLY=...`` (every check of the top but the
constraint audit; ``scripts/signoff.sh``) on that build, 04:38 to 06:10
UTC:

.. code-block:: text

   PASS  tile-signoff     SIGNOFF PASS xbar_tile: 27 passed
   FAIL  core-signoff     SIGNOFF FAIL xbar_core: 19 passed; failed: routing,
                          drc, lvs, electrical; open: slack, record; not run:
                          clocks, sdc, constrained, exceptions
   PASS  tile-floorplan-check, core-floorplan-check (chains 398 to 399,
         SLVT 19.4%), tile-equiv, core-equiv, core-reset-x,
         tile-scan-shift, core-scan-shift (39,567 flops known),
         core-clock-report, core-phase-skew, core-constraint-check,
         tile-shift-ir, core-shift-ir (1.009%)
   FAIL  core-flat-timing   func setup -131.5 ps SS; shift hold -58.8 ps SS

Routing, DRC, LVS and electrical failed only on their pending rows, which
had nothing left to fail ("nothing fails under the pending row: remove
the row"); every other item of those checks passed, and the rows are
taken out with this record. From the top's report:

.. code-block:: text

   setup/func/SS   -109.4 ps, 856 of 17,588 endpoints, TNS -25.3 ns
                   (u_allocator.g_output[13].u_sched.last_class[1] to
                   u_allocator.g_input[10].u_accept.served[1])
   hold/func       -3.6 ps SS (2 endpoints), -6.5 ps TT (9), -12.0 ps FF
                   (34), req_dest and req_class to the tracker's VC
                   registers; shift and capture setup and hold met
   routing         0 violations, 0 shorts, 0 of 82,005 nets open
   drc             143 of 715 windows; no marker in the judged rules
                   (149,863 in 17 rules that stock blocks break)
   electrical      0 pins over slew or capacitance at any corner or mode
   ir              VDD 0.928%, VSS 0.939% (limit 1.92%); power 97.82 mW
   gatesim 24 of 24; crossings 12 of 12; equiv 6 of 6; coverage 100%
   mutants 29 of 30, control 20 of 20

The full-load drop rose from 0.519% (46b08fa) to 0.939% with half the M7
straps, and the shift windows' from 0.778% to 1.009%; both stay within
their limits. Flat timing in shift finds hold misses at D pins fed from
the request and credit ports, where the sign-off's shift and capture hold
are met (+2.3 ps SS, +4.1 ps FF); the same difference stood on ff436ff
and is not traced. The sign-off's "record" check stays open until the
top has a row in ``runs/signoff.csv``.

What is open
------------

* Functional setup (-109.4 ps at SS), open since the first routed top,
  and functional hold at the tracker's VC registers from the request
  ports (-12.0 ps at FF).
* Flat timing (our own check) in every mode, as above.
* The constraint audit does not end within its time-out (four 'tool:'
  rows in ``signoff/pending``).
* The trials ran in builds of their own, from the committed flow or from
  the working tree named in their rows; the sign-off figures come from a
  build of the committed 7fa5859.

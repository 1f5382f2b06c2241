The read selection split by half, and the top laid out again
============================================================

Starting point: the route of 508aa97 (``core-route-8.rst``), 719 markers
after the ECO's mend. This record keeps the runs from 64de1ab and the
sign-off of its final layout. The top routes with 92 markers; it is still
not clean.

Where the markers of 508aa97 came from
---------------------------------------

The global route of the placed top of 508aa97 overflowed by 1,368 tracks
in all (``placed_congestion.rpt``), 1,063 of them in the south channel
between x 180 and 240 um, where the APB region (x 190 to 215 um) meets
the loop region. Of the 1,484 nets that cross x = 216 um with a pin in
that channel, the largest groups ran from ``u_credit_south``'s counts and
from buffers of the north counts into the read logic's AND and OA cells.
Walking the APB registers' fan-in: 385 cells of the read logic were
reached only from the north counters and skid control, 212 only from the
south, 231 from both, and 214 and 200 nets ran from each half into the
joined part. Synthesis had built the 64-to-1 count selection as one tree
that joined the halves early, and the placer set it in the south channel
at the APB region's east edge, with the north counts brought down the
channel between ``u_tile2`` and ``u_tile3``.

The mend (64de1ab)
------------------

The RTL selects each half's count and skid state apart and joins the two
after. On the synthesised top the joined part then takes 26 and 23 nets
from the halves. ``flow/core/regions.tcl`` puts the read logic that only
one half reaches with that half (151 and 153 cells), in the loop region
beside its counters.

With gatesyn's default leakage price the same RTL synthesised to 34,395
cells, 4,226.6 um2 and 28.8% SLVT cells, over the synthesis script's bar
of 28%; the synthesised top's size had moved by several percent with
every text change before (``core-route-8.rst``). The top's synthesis now
prices the leakiest threshold at 0.12 (c1b22cc): 33,767 cells, 4,196.5
um2, 17.9% SLVT, and an estimate of -64 ps on the loop under the
synthesis allowance. At 0.08 it gave 36,304 cells, 4,387.0 um2 and
26.5%.

The constraint fix for ``presetn`` (46b08fa) was laid out with it. Its
first form took the APB ports' mean-arrival reference pin, which added
pclk's latency at the APB registers to the path from ``presetn``; the
repair after the trees then met that path at -261.0 ps and spent 3,088
buffers and 45,119 resizes on it, and the global route after the trees
overflowed by 1,300 tracks. With pclk's ideal edge (and phase 0's in the
test modes) the repair inserted no setup buffer.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 14 14

   * - Run (own builds, four threads to the trees, eight for the route)
     - Cells (synthesis)
     - Placed overflow
     - Placed setup
     - Overflow after the trees
     - Router markers
   * - 508aa97 (``core-route-8.rst``)
     - 33,615
     - 1,001
     - +53.3 ps
     - 1,182
     - 701 after three calls, 719 after the ECO's mend
   * - split, price 0.12, ``presetn`` at the reference pin
     - 33,767
     - 459
     - +71.2 ps
     - 1,300
     - not routed
   * - split, price 0.08, ``presetn`` at the reference pin
     - 36,304
     - 530
     - +52.7 ps
     - 866
     - not routed
   * - split, price 0.08, ideal edge
     - 36,304
     - 530
     - +52.7 ps
     - 1,627 (3,468 setup buffers after the trees)
     - not routed
   * - 46b08fa (split, price 0.12, ideal edge)
     - 33,767
     - 459
     - +71.2 ps
     - 566
     - 129, 99, 82 after three calls; 92 after the ECO's mend
   * - 46b08fa with ``LOOP_DENSITY`` 0.55 (not committed)
     - 33,767
     - 737
     - +31.5 ps
     - 1,538
     - stopped before routing
   * - 46b08fa with a global-route region adjustment (not committed)
     - 33,767
     - 459
     - +71.2 ps
     - 566 (27,052 against the cut capacity)
     - 132, 89, 89; 94 after the ECO's mend

The global routes of 46b08fa after the trees had setup -209.5 ps (TNS
-50.0 ns) against -311.2 ps (-59.7 ns) for 508aa97.

The markers that are left
-------------------------

The route of 46b08fa keeps its markers in the south channel from the
centre channel to the west half of ``u_tile4`` (x 320 to 380 um) and on
M7 just above ``u_tile4``'s south edge (y 11.7 to 15.3 um): 65 shorts,
10 end-of-line keep-outs, 2 cut spacings, 2 end-of-line spacings, 2 min
areas and 1 corner spacing on the router's report. The nets are mostly
those into ``u_tile4``'s south pins and the repair's buffers before them,
and the request ports' hold cells. After the trees this stretch held the
global route's overflow (for example 128 tracks of horizontal overflow
at x 340 to 360 um) and its rows were as full as at 508aa97.

Tried on that route, in own sessions, not taken:

* More router calls on the routed database (5_2_detail.odb, 82
  markers), each after the mend, about 2.5 minutes a call (six threads):
  70, 70, 70, 68, 64, 61 and 55 markers in calls 4 to 10, then 55 in each
  of calls 11 to 17 (the mend between them leaving 64). More calls alone
  do not clear the route.
* The wires of the 121 nets named by the markers taken out and routed
  again, then mended: 91 markers; with every net within 1 um of a marker
  (2,728 nets) 4,068. That session did not keep the long nets' layer
  ranges for the nets that it routed again (201 nets missed them).
* ``LOOP_DENSITY`` 0.55 instead of 0.60 (above): a longer loop region
  spread the loop further and overflowed more.
* Global routing keeping more of M2 to M7 back in x 300 to 392 um, y 0
  to 16 um (M2 0.45, M3 0.35, M4 to M7 0.25, set before the global route):
  the same overflow elsewhere, setup -254.0 ps on the global routes, and
  89 markers after three calls.

Sign-off of the final layout of 46b08fa
---------------------------------------

``make signoff CORE_SIGNOFF_ONLY=...`` (every check of the top but the
constraint audit; ``scripts/signoff.sh``) at 46b08fa, in a build of its
own from the committed flow, 22:31 to 23:56 UTC. The tile's build there
was made again from the changed synthesis script and came out byte for
byte as before (netlist, DEF, GDS, views).

.. code-block:: text

   PASS  tile-signoff     SIGNOFF PASS xbar_tile: 27 passed
   FAIL  core-signoff     SIGNOFF PARTIAL xbar_core: 19 passed; open: routing,
                          drc, lvs, slack, electrical, record; not run: clocks,
                          sdc, constrained, exceptions
   PASS  tile-floorplan-check, core-floorplan-check (chains 398 to 399,
         SLVT 20.2%), tile-equiv, core-equiv, core-reset-x,
         tile-scan-shift, core-scan-shift (39,567 flops known),
         core-clock-report, core-phase-skew, core-constraint-check,
         tile-shift-ir, core-shift-ir (0.778%)
   FAIL  core-flat-timing   func setup -151.3 ps SS; shift hold -36.9 ps SS

From the top's report:

.. code-block:: text

   setup/func/SS   -186.3 ps, 947 of 17,588 endpoints, TNS -33.4 ns
                   (u_allocator.g_output[13].u_sched.last_class[3] to
                   u_allocator.g_output[15].u_sched.last_class[0])
   hold            -12.5 ps SS, -9.6 ps TT, -11.0 ps FF, at SI pins in
                   the skid control (the ECO's SI delay cells did not run)
   electrical      43 / 22 / 22 pins over slew at SS / TT / FF
   routing         14 of 18 items fail (51 M7 shorts, 10 M6, 4 M2, 1 M4,
                   end-of-line and cut rules); drc 2 markers in M4.S.2 on
                   the windows that the deck ran; lvs 46 shorts
   gatesim 24 of 24; crossings 12 of 12; power 97.94 mW; ir 0.519% / 0.518%
   mutants 29 of 30, control 20 of 20; coverage 100%

``make core-constraint-check`` passes in every mode with the ``presetn``
input delay (0 unconstrained endpoints; it failed on the synchroniser's
first stage at e911477). The sign-off's "record" check stays open until
the top has a row in ``runs/signoff.csv``.

The constraint audit tried again
--------------------------------

``signoff run --only sdc,constrained,exceptions,clocks -j 4`` on the
final layout of 46b08fa, from 00:09 UTC: the func and shift audits,
started at 00:20 UTC, had checked 5,861 and 4,206 of the top's 17,249
ports in their first pass (34% and 24%, about 79 and 57 a minute) when
the run was stopped at 01:35 UTC, and capture had not started; at those
rates the two passes of one mode take about 7 to 10 h, past the 6 h
time-out. Its list so far no longer holds ``presetn`` or its
synchroniser's first stage, and holds ``rst_n`` without an input delay in
function mode. Its list on e911477 held that too, which the record of
that run left out. ``rst_n`` reaches only asynchronous pins in that mode,
so ``make core-constraint-check`` does not see it; the mend (an input
delay for ``rst_n`` in the functional constraints) changes the synthesis
and floorplan stamps and goes with the next layout.

What is open
------------

* The route: 92 markers after the ECO's mend (55 after more router calls
  in an own session, where it stays; not in the flow), all in the south channel
  under the west half of ``u_tile4`` and on M7 at that tile's south edge,
  so routing, DRC and LVS fail, the extraction is the stand-in's
  (``tools/README.rst``), and the ECO's drivers and SI delay cells did not
  run (slew and the SI pins' hold). The top of ff436ff routed clean with
  473 tracks of overflow after the trees; this one has 566.
* Functional setup (-186.3 ps), open since the first routed top.
* ``rst_n`` has no input delay in the functional constraints (the
  audit's list above).
* Every trial here ran in a build of its own from the committed flow or
  from the working tree named in its row.

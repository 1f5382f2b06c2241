Routes without markers: off-track wires and a second router call
================================================================

Starting point: the tree stage and global route of 89351e1
(``runs/core-route-5.rst``): 473 tracks of global-route overflow after the
trees, and a detailed route that ends with 52 markers, 33 of them M7
shorts, which the router's mend does not lower.

Where the markers stood
-----------------------

Read from the route of 89351e1 (``5_route_drc.rpt``, the routed DEF and the
nets at each marker):

* The M7 shorts lie at the tiles' south and north edges (y 11.5 to 13.2 um
  and 91.3 to 91.9 um), 16 of them at x 360 to 372 um: the stretch of
  u_tile4's edge where its control pins sit (tile x 34.24 to 39.86 um,
  about 80 pins on M3 and M5 on each edge).
* The nets there are the control nets to u_tile4's pins, and buffers of
  the repairs (``rebuffer``, ``max_length``, ``load_slew``) whose nets run
  from the south channel to the north channel over u_tile4, or along the
  channel past its control pins. The south and north channels hold 71 to
  90% cells from x 180 to 440 um (7 to 15% elsewhere), so such nets leave
  the channel at the tile's edge on M7 and cross it on M6 and M7.
* Each short is a plain overlap of two nets on one M7 track for 0.2 to
  1.2 um, where nets step from the channel onto the tile. The router's own
  report: "the count no longer falls. Cure: fewer wires over blocks (most
  over u_tile4) ... or thin out the supply straps that cross them. A
  further call goes on from these wires and may close the route."

Trials
------

Each ran on the global route of 89351e1. x1 to x4 ran in a session of
their own with the implementation constraints and seven threads; sw and
the committed route ran in the flow.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Trial
     - Change
     - Result
   * - x1
     - a second router call with the off-track option, on the route of
       89351e1 (52 markers)
     - 33 after it, 32 after the mend (6 min)
   * - x3
     - a third call on x1
     - 0 markers (9 min)
   * - x2
     - a fresh route with the off-track option
     - 45 after 12 rounds, 39 after the mend (12 min)
   * - x4
     - a second call on x2
     - 0 markers (2 min)
   * - sw
     - M7 straps taken out over each tile's control pins, 2 um either
       side (15 straps, 585 vias; script not kept), with the off-track
       option, from the floorplan on
     - placed +52.7 ps, 794 tracks (1,339); 450 tracks after the trees
       (473); the first router call still had 190 markers at round 18
       after 18 min (the committed flow's first call ended at 52 after
       10 rounds); stopped, not taken
   * - 0d08036
     - the flow: off-track option in the detailed route, and where
       markers are left, the mend and a further call (at most three
       calls), ``flow/core/post_detail_route.tcl``; eight threads
     - call 1: 52 markers; the mend: 52; call 2: 0 markers (16 min)

Three routes from two different starting layouts reached zero markers
with a further call (x3, x4, 0d08036). The clean checkout of db20bf5
(``make views``, 33 min) reproduced the committed route to the byte: the
same final DEF, 52 then 0 markers.

The ECO on the routes
---------------------

``make core-eco`` (three rounds of repair on extracted routes, SS and FF,
the implementation constraints) had never run on a route without markers.
Two faults in it were mended in db20bf5: its hold margin came from a
variable that only the stock flow's configuration sets, and the router's
extraction reaches the timer only through a SPEF.

* Before the repair: setup -201.3 ps at SS, hold -30.1 ps at FF, 5,299
  pins at or over their limits (the repair's own count, with its margins).
* Round 1 kept (setup -201.3 ps, hold -30.0 ps): its repair sized 2,610
  cells and put in 3,269 buffers and 1,552 hold buffers, but the route
  left 28,472 violations around them and 14,086 cells went back as they
  were; 94 stayed changed.
* Round 2 undone (it lost total slack); round 3 undone (20,066 router
  violations, 13,210 cells put back).
* After: setup -201.2 ps, hold -30.0 ps, 0 router markers.

The channels around the loop have no room for the repair's buffers; the
same held for the repair after the trees (``runs/core-cts-4.rst``).

Figures on the routed top (0d08036 route, db20bf5 ECO)
------------------------------------------------------

Own checks on the final netlist with the router's SPEF:

.. code-block:: text

   make core-flat-timing (ps)
   mode     corner  setup_wns  setup_tns  fail  hold_wns  hold_tns  fail
   func     SS         -201.3   -44872.5  1184     -27.3    -432.4    58
   func     FF          152.3        0.0     0     -16.3    -371.7    72
   shift    SS          688.8        0.0     0    -524.6   -7524.2   279
   shift    FF          846.0        0.0     0    -300.4   -4146.0   266
   capture  SS          688.8        0.0     0    -524.6   -7524.2   279
   capture  FF          846.0        0.0     0    -300.4   -4146.0   266

   make core-phase-skew (ps, limit 100): PASS
   phase 0: 57.1 SS, 27.6 FF; phases 1 to 3: 10.6 to 11.0 SS, 13.2 to 14.0 FF

   make core-scan-shift: PASS, 106 chains of 370 to 396 flops, 47,070 bits
   compared in the shift, all 39,535 flops known after capture

The worst func setup ends at ``u_flit_ctrl_south.g_output[5].u_skid_ctrl.waiting[1]``
(-201.3 ps), then credit stops, u_tile7's select and skid registers and the
allocator's accept pointers (-136 to -159 ps): the control paths from the
loop to the far tiles, which the routes lengthened. The shift and capture
hold misses are ``rst_n`` removal into ``u_rst_sync`` (-524.6 ps SS; cut
from the repair since the tree stage) and the request banks' and VC
trackers' D pins on phase 0 (-62.8 ps SS).

Sign-off, layout group (``signoff run ... --only
drc,lvs,routing,antenna,placement,macros,grid``, 38 min, on the final
layout of db20bf5 before the net renaming below):

.. code-block:: text

   PASS  placement 4/4, grid 7/7, macros 7/7
   routing  6 of 7 items passed: only the pending row failed ("nothing
            fails under the pending row: remove the row")
   lvs      7 of 8: only the pending row failed; note: asap7 has no LVS
            deck: the GDS's metal and vias were traced to the cells' pins,
            and no device was extracted; the tiles traced to their pins
   drc      3 of 4: only the pending row failed; note: the deck ran on 143
            of the die's 715 windows; 175,590 markers lie in 15 rules that
            stock blocks break too, and are not judged
   N/A   antenna (the kit has no antenna rules)

Sign-off, timing group (``--only slack,electrical,clocks,parasitics,corners``)
on the same layout: parasitics failed on 277 nets, all of the clock
structure (``clk_branch*``, ``clk_hub_*``, ``clk_split*``, ...). Cause: each
of these nets has the name of the buffer that drives it; the sign-off's
extraction names a net's inner nodes NET:N, and the reader took
``clk_branch0_1:36`` for pin 36 of instance ``clk_branch0_1`` ("pin not
found"), so those nets were only partly annotated (reproduced with
``report_parasitic_annotation`` on the sign-off's own SPEF). Fix: the ECO
renames each net that has an instance's name (suffix ``_net``), which
changes no wire or cell.

Figures on the final layout of 5dab6d9
--------------------------------------

The ECO of 5dab6d9 renamed 282 nets. The final DEF equals that of db20bf5
line for line once the names are mapped back (sorted lines compared), so
the layout group above holds for it; the GDS differs in the order of its
elements and in its size (11,156 bytes), and was not judged again
outside the release run.

Sign-off, timing group (``--only slack,electrical,clocks,parasitics,corners``,
``build/signoff/core-timing2``):

.. code-block:: text

   PASS  parasitics   3 of 3 (was 0 of 3 before the renaming)
   PASS  corners      14 of 14
   OPEN  slack        53 of 69 items passed
         setup/func/SS   -172.3 ps, 1,055 of 17,521 endpoints, TNS -36.0 ns;
                         worst u_rst_copy_flit_ctrl_south.rst_n_copy to
                         u_flit_ctrl_south.g_output[5].u_skid_ctrl.waiting[1]
         hold/func       -14.7 ps SS, -17.2 ps TT, -20.7 ps FF (117
                         endpoints), req_class ports to request-bank D pins
         removal/shift and capture  -533.4 ps SS, -391.3 ps TT, -307.1 ps
                         FF, rst_n to u_rst_sync
         hold/shift and capture     -7.2 ps SS, -4.4 ps TT, -5.9 ps FF at
                         SI pins
   OPEN  electrical   10 of 19: slew 54 pins at SS, 29 at TT, 30 at FF;
                      worst _042346_/A 1.809 ns (limit 0.32 ns)
   clocks: its constraint audit was still running when this record was
           written

The worst slew is on the net of ``_042280_`` (INVx1), the ``test_mode``
inverter that feeds the five gates driving the tiles' ``scan_en``; then
the tiles' ``scan_en`` pins (0.59 to 0.68 ns) and the APB hold registers'
SE pins (0.61 ns). The ECO's buffers on these nets were among the cells
that its rounds put back.

Sign-off, power and IR (``--only power,ir``, ``build/signoff/core-ir``,
9 min): power 98.09 mW on ``test=workload,seed=1`` (tiles 8 x 8.579 mW);
IR VDD 0.520% (3.64 mV at u_tile2), VSS 0.519% (3.63 mV at u_tile7), limit
1.92%; only the pending row failed. Maps: ``doc/images/xbar_core_ir_vdd.png``
and ``_vss.png`` (``scripts/ir_map.py`` on this run's tables).

Own checks: ``make core-flat-timing`` and ``make core-phase-skew`` give the
same figures as before the renaming; ``make core-shift-ir`` on the final
layout passes:

.. code-block:: text

   window  rail  worst     limit
   0       VDD   0.556%    2.40%   (43.94 mW)
   0       VSS   0.514%
   1       VDD   0.378%            (21.98 mW)
   1       VSS   0.315%
   2       VDD   0.448%            (22.17 mW)
   2       VSS   0.320%
   3       VDD   0.669%            (22.28 mW)
   3       VSS   0.778%

Clean checkout
--------------

A clone of db20bf5 with ``build/`` linked to a fresh folder ran ``make
views`` in 33 min: the route (52, then 0 markers) and the final DEF equal
those of ``build/``. After 5dab6d9 was pulled, ``make core`` redid the top
from its floorplan (29 min), not from the ECO: the floorplan's content
stamp names the tile's views, which did not exist when the first call
read the makefiles, so a second call after a clean build always redoes
the top once. Its final DEF again equalled that of ``build/``. Listed as
a weakness; the results do not change.

Later trials on the final layout
--------------------------------

* ECO with the off-track option in the repair's own routes (the hooks'
  ``repair_on_routes`` with the router's off-track option (tools/), own session
  on the route of 0d08036): round 1 undone (28,654 router violations
  around its 3,273 buffers and 1,542 hold buffers; 14,013 cells put
  back), rounds 2 and 3 kept; setup -201.0 ps, hold -30.1 ps, 4,700 pins
  at or over their limits (5,288 before), 67 slew violators as before.
  Not taken.
* ``rst_n`` removal in the test modes, read from the flat reports: in func
  the recovery check from ``rst_n`` to ``u_rst_sync`` has +367.0 ps at SS;
  in shift the removal check on the same path lacks 533 ps, since
  ``u_rst_sync`` is clocked there by phase 0, which reaches it about
  1.1 ns after ``test_clk`` through the trunk, the shift-clock generator
  and the clock mux, while ``rst_n`` is timed at the ``test_clk`` pin. No
  delay on the shared path meets both (at most 367 ps for func, at least
  533 ps for shift); the cure lies in the structure (for example ``rst_n``
  retimed on the test clock before the synchroniser in test mode), not in
  the repair.

What stays open
---------------

* Timing on the routed top (setup -172.3 ps, hold -20.7 ps, ``rst_n``
  removal -533.4 ps) and 54 slew pins. Attempts on this placement: the
  repair after the trees, the repair on the global routes, and the ECO's
  three rounds on the extracted routes; none had room in the channels
  around the loop for its buffers.
* The constraint audit (sdc, exceptions, constrained) and the clocks check
  on the routed top.

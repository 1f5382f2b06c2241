Top power grid before routing: static IR and track cost
=======================================================

The first routed top dropped 2.342% on VDD at sign-off, against 1.92%, at a
clock leaf buffer in the north channel (``runs/core-signoff-3.rst``). Its
grid is the one committed up to ae5c779. This record judges that grid and
the new one in ``flow/core/pdn.tcl`` before routing, with an estimate of our
own, and counts the routing resources that each takes.

What was run
------------

``make core-ir`` (``scripts/core_ir.tcl``, ``scripts/core_ir.py``) reads a
placed or tree-stage layout with parasitics estimated from placement. The
top's inputs and register outputs toggle at one rate, scaled until its cells
draw 34.0 mW: the sign-off's 99.96 mW at full load less the tiles'
8 x 8.24 mW (``runs/tile-signoff-3.rst``). Each tile draws its 8.24 mW at its
M6 pins, and the 333 feed points of each rail under the bumps
(``power_sources.toml`` of ``flow/core/bumps.tcl``) are the sources of the
grid analysis. It is an estimate on placed cells without routing, not the
sign-off's figure.

Layouts: the ninth placement (``runs/core-place-7.rst``) and its tree stage,
as the build held them, each with the first grid and, in a scratch session
that removed it (``pdngen -ripup``) and built the new one from
``flow/core/pdn.tcl`` and ``flow/core/bumps.tcl``, with the new grid. The M9
straps did not change, so the feed points are the same. For the track cost,
the same placed cells were routed globally as ``flow/core/route_check.tcl``
does, once with each grid. ``make core-place`` then ran the whole floorplan
and placement stage with each grid.

To find where the drop lies, the analysis was repeated with every node of M9
or of M7 held at the supply, and the currents of each wire piece were
written out for the worst rail.

Cause
-----

On the ninth placement the first grid gives 1.63% (VDD) and 1.58% (VSS), and
1.52% and 1.05% on its tree stage. The worst cells sit in the outer rows of
the long channels: the clock root in the south channel on the placed cells,
and clusters of clock leaf buffers on the tree stage. Only 2.9 to 3.1 mV of
the worst drop lies between the bumps and M7, and 0.1 to 0.5 mV of it
between M9 and M7:

.. code-block:: text

   ninth placement, first grid, u_clk_mux0.u_select_ao (321.8, 2.7)
     bump feed points     VDD 11.40 mV  1.629%
     every M9 node held   VDD  8.76 mV  1.252%
     every M7 node held   VDD  8.30 mV  1.185%

Below M7 the current of a cluster runs along one rail to a via stack every
5.4 um, up an M5 strap to the nearest M6 strap and through a two-cut V5. On
the tree stage one rail under ``clkbuf_0_clk_tap_north0_1`` carries 147 uA
between two stacks 5.4 um apart, twenty times a channel's average. Its
cells sat 7.7 mV below M7: 1.8 mV in the rail, 1.5 mV in the stack (74 uA
through 20.2 ohm), 2.5 mV in 3.7 um of M5 and 1.4 mV in the V5. The top's M6
also crossed every tile, where it only ran beside M8 and took M6 tracks.

Fix
---

``flow/core/pdn.tcl``:

* M5 in the channels at 2.7 um instead of 5.4 um, so that the rails have a
  stack every 2.7 um.
* M6 offset 2.613 um instead of 0.513 um, so that each long channel holds
  two pairs of M6 straps about 3 um from its edges. Before, the south
  channel's upper pair lay in the tiles' halo and was cut away once M6
  stopped at the tiles.
* The tiles' macro grid repeats their M6 pins as straps (pattern read off
  the tile's VSS and VDD pins), which makes pdngen stop the top's M6 at the
  tiles. The M6 to M7 vias on the tile pins are unchanged: 780 on VDD and
  825 on VSS with either grid.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (``make core-ir``, limit 1.92%)
     - First grid
     - New grid
   * - Ninth placement, VDD
     - 1.629% (11.40 mV), clock root
     - 0.923% (6.46 mV), clock root
   * - Ninth placement, VSS
     - 1.579% (11.05 mV), clock root
     - 1.028% (7.20 mV), clock root
   * - Ninth placement, worst tile pin
     - 0.565% VDD, 0.635% VSS
     - 0.579% VDD, 0.662% VSS
   * - Tree stage, VDD
     - 1.515%, north row at x = 241 um
     - 0.918%, north row at x = 242 um
   * - Tree stage, VSS
     - 1.050%, south row at x = 240 um
     - 0.937%, south row at x = 242 um
   * - Ninth placement, below M7 (M7 held), VDD / VSS
     - 8.30 / 8.40 mV
     - 3.53 / 4.23 mV
   * - Global-route overflow, same placed cells
     - 11,732 tracks
     - 4,874 tracks

Routing resources of the same placed cells (the global router's derated
column) and their overflow. The middle columns split the change:

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - Layer
     - First grid
     - M5 at 2.7 only
     - M6 stopped at the tiles only
     - New grid
     - Change
   * - M2
     - 462,748
     - 462,748
     - 462,748
     - 462,748
     - 0
   * - M3
     - 646,349
     - 621,671
     - 646,349
     - 621,671
     - -24,678
   * - M4
     - 552,404
     - 537,244
     - 552,404
     - 537,244
     - -15,160
   * - M5
     - 506,964
     - 458,955
     - 506,964
     - 458,955
     - -48,009
   * - M6
     - 1,151,634
     - 1,151,634
     - 1,356,504
     - 1,355,398
     - +203,764
   * - M7
     - 1,372,228
     - 1,372,228
     - 1,376,023
     - 1,376,023
     - +3,795
   * - Overflow
     - 11,732
     - 13,328
     - 3,974
     - 4,874
     - -6,858

The M5 straps take about 8 more of the 112 M5 tracks in every 5.4 um of
channel (two straps of 0.12 um), and their stacks take M3 and M4 at each crossing
of a rail: together 87,847 units of M3 to M5 in the channels and 1,596
tracks of overflow on their own. Stopping M6 at the tiles gives back
203,764 units of M6 over the tiles. M2 and M7 do not change.

Other grids tried on the same placed cells:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Grid
     - VDD
     - VSS
     - Overflow
   * - First grid, rails joined to M7 by stacks at every crossing
     - 0.917%
     - 1.429%
     - 19,698
   * - M6 stopped at the tiles, M5 at 5.4
     - 1.641%
     - 1.651%
     - 3,974
   * - M6 stopped at the tiles, M5 at 3.6
     - 1.221%
     - 1.298%
     - 4,189
   * - New grid (M5 at 2.7)
     - 0.923%
     - 1.028%
     - 4,874

Joining every rail to M7 at each crossing costs 62k units of M3, 59k of M5,
38k of M6 and 11k of M4 and 7,966 tracks of overflow. It helps only the
rail whose M7 strap lies over the hot cluster (VDD), not the other (VSS).
M6 stopped at the tiles alone meets 1.92% in this estimate by 0.27%. The
first grid's estimate of 1.52% to 1.63% lies 0.7% to 0.8% below its sign-off
figure on the first routed top (another placement), so we took the M5 pitch
of 2.7 um for 0.9k tracks of overflow.

Whole floorplan and placement stage (``make core-place``), one run with each
grid and two with parts of it. The checkout also held placement changes not
yet committed (the flit input buffers placed as ``HB4xp67_ASAP7_75t_R``),
with which the first grid's placement overflowed by 31.6k tracks, where the
committed flow gave 11.7k:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - First grid
     - M5 at 2.7 only
     - New grid, M6 offset 0.513
     - New grid
   * - Global-route overflow (tracks)
     - 31,602
     - 35,118
     - 18,386
     - 17,615
   * - WNS at SS, ideal clocks, after repair
     - 0
     - -21.1 ps
     - -3.0 ps
     - -11.0 ps
   * - Allocation loop's worst path
     - +25.9 ps
     - -21.1 ps
     - -3.0 ps
     - -7.3 ps
   * - Static IR, ``make core-ir``, VDD / VSS
     - 1.636% / 1.574%
     - not run
     - not run
     - 0.917% / 1.020%

Shift windows (``make core-shift-ir`` on the tree stage, placement
parasitics, limit 2.4%):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Window
     - First grid, VDD / VSS
     - New grid, VDD / VSS
   * - 0
     - 1.066% / 0.686%
     - 0.607% / 0.535%
   * - 1
     - 0.376% / 0.324%
     - 0.369% / 0.308%
   * - 2
     - 0.468% / 0.323%
     - 0.371% / 0.311%
   * - 3
     - 0.691% / 0.734%
     - 0.659% / 0.765%

Not checked, and weaknesses
---------------------------

* No routed top and no sign-off with the new grid. The estimate uses one
  toggle rate for every register and input, not the workload's, placement
  parasitics, and the platform's RC settings where sign-off uses the kit's
  own resistances.
* On the placed cells the clock root's mux drives the unbuffered register
  clock net, so ``u_clk_mux0.u_select_ao`` draws 83 uW there, far more than
  on the tree stage. The worst cell of the placed estimate is therefore that
  mux; the tree stage is the nearer picture.
* ``make core-shift-ir`` on the placed layout of the new grid reads 3.47%
  and 3.68% in window 0: with no leaf trees the flops' clock pins see the
  slew of whole register nets, and the top's sequential cells come to
  61.8 mW (4.5 mW on the tree stage). That figure says nothing of the grid and is
  not used.
* The allocation loop's slack after placement moved between +25.9 and
  -21.1 ps over the four whole-stage runs. The grid enters only the
  placer's congestion, not the timing estimate, and the M5 straps alone
  moved the loop by 47 ps, so we read this as the placer's spread, not as a
  cost of the grid. ``OR_SEED=2`` gave the same placement, so that spread
  was not measured otherwise, and the loop's +30 ps of CR-1 is not met by
  any of these four placements of this checkout.
* The tiles' grid straps fall on the tile pins only while they follow the
  tile's pattern. An offset off that pattern made pdngen draw M6 straps
  over the tiles between their pins in a trial.
* 15 warnings PDN-0110 (no M6 to M7 via where an M7 strap edge meets a tile
  pin end, x = 159.03 um) come with either grid.
* ``scripts/core_ir.py`` fails on a rail over its limit (``--limit-pct 1.5``
  on the first grid's tree stage: VDD 1.515%, FAIL) and on an unreadable
  voltage row.

Regions released after global placement, and routes of 52 markers
=================================================================

RTL 3476843, tenth placement's flow (``runs/core-place-9.rst``) and the
tree stage of 8e0ebe6 (``runs/core-route-3.rst``) as the starting point:
4,764 tracks of global-route overflow after the trees and 31,974 router
markers. Each trial ran ``make core-grt`` (placement, trees and global
route on four threads) in a build of its own, and the routes ran on eight
threads unless said. Trials a to f changed one setting or one script of
that flow, g to q built on the best one. Figures at SS are setup after the
tree stage's repairs, hold is at FF, both with parasitics estimated from
the placement. The last row was built in ``build/`` from commit 8822a4b
and repeats trial g to the marker.

Where the centre is full
------------------------

Cell area over row area in 20 um bins of the tree stage of 8e0ebe6: the
north and south channels hold 7 to 18% from the west end to x 200 um and
from x 420 um east, 57 to 99% in between, and the vertical channels 72 to
95%. The whole top is 7,384 um2 of cells in 18,103 um2 of rows (41%). The
global router's worst places lay at the loop region's west edge in the
south channel (231.4, 10.3) and at the centre channel's south mouth.

The legaliser keeps every cell that is not a member of a region out of
it. Ten buffers set at (300 to 318, 5) in the loop region, none of them a
member, were legalised to y 101.79, the north port buffer rows 97 um away;
with the regions removed, they stayed within 0.3 um of where they were put.
Changing the region type did not change this. So every buffer of the
repairs, of the trees and of the hold step, and every cell that a
legalisation moved, piled up at the regions' edges and in the port buffer
rows, which is where the markers were.

Fix: the regions gather the loop, the APB registers and the unit halves for
global placement only. ``flow/core/release_regions.tcl`` keeps each
region's boxes in a block property and removes groups and regions after
global placement and the scan stitch; the clock bins and the boundary
count read the boxes from the property (af7b04e).

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 30 11 12 14 12 21

   * - Trial
     - Placed WNS (ps), overflow
     - Overflow after the trees
     - Func setup SS: loop, other (ps)
     - Func hold FF (ps)
     - Router markers
   * - start: 8e0ebe6
     - +45.5, 4,534
     - 4,764
     - -24.4, -50.8
     - -25.0
     - 31,974
   * - a: loop region at 0.55
     - +47.1, 6,336
     - 7,546
     - -86.3, -88.6
     - -31.8
     - not routed
   * - b: loop region at 0.50
     - +41.8, 3,370
     - 30,425
     - -351.0, -117.9
     - -32.2
     - not routed
   * - c: loop region at 0.60
     - +39.6, 3,706
     - 4,049
     - -133.1, -86.2
     - -33.0
     - not routed
   * - d: regions released
     - +50.0, 3,157
     - 2,603
     - +10.5, +1.0
     - -24.4
     - 4,793
   * - e: d, loop region at 0.60
     - +52.1, 2,707
     - 1,919
     - +9.7, -0.0
     - -34.0
     - 1,512
   * - f: d, loop region at 0.55
     - +46.0, 3,997
     - 4,746
     - +16.0, -2.9
     - -16.3
     - not routed
   * - g: e, three free sites beside each control port buffer
     - +70.4, 1,697
     - 1,897
     - +7.5, -4.3
     - -23.6
     - 931
   * - h: g, APB region at 0.30
     - (placed overflow 7,714)
     - stopped
     -
     -
     - not routed
   * - i: g, twelve free sites
     - +46.9, 2,299
     - 2,313
     - +13.5, -4.9
     - -27.8
     - not routed
   * - j: g, nets over 120 um on M6 and M7 only
     - +63.6, 2,686
     - 2,619
     -
     -
     - 17,489 at the fifth round, stopped (g: 2,461)
   * - k: g, another seed of global placement
     - +48.5, 2,702
     - 2,870
     -
     -
     - not routed
   * - m: g's global route, another router seed
     - as g
     - as g
     - as g
     - as g
     - 1,066
   * - o: g's tree stage, global route with a quarter of M4 to M7 kept back
       (0.10 before), in a session of its own
     - as g
     - 30,131 (on the smaller capacity)
     - as g
     - as g
     - 778
   * - p: as o from the floorplan on (placement reads the setting too),
       router on seven threads
     - +50.6, 33,174
     - 27,405
     - +17.6, -0.7
     - -22.3
     - 869
   * - q: p, control port buffers from the third row above the die edge,
       router on seven threads
     - +50.4, 27,767
     - 24,471
     - +21.4, +0.1
     - -14.6
     - 1,144
   * - build/ at 8822a4b
     - +70.4, 1,697
     - 1,897
     - +7.5, -4.3
     - -23.6
     - 931, 21 min with the global route
   * - r: 8822a4b, credit and output pins over the channel between u_tile2
       and u_tile3 (7d846a9)
     - +46.8, 1,639
     - 905
     - +21.1, -3.0
     - -18.2
     - 128 (120 after the router's mend, 118 after a second router call)
   * - s: r, with p's global-route setting, router on seven threads
     - +50.4, 28,917
     - 22,342
     -
     -
     - 136
   * - t: r, M7 straps 0.416 um wide (were 0.544), router on seven
       threads (89351e1)
     - +36.2, 1,339
     - 473
     - +20.4, -0.3
     - -27.1
     - 52

With the regions released (d), setup after the trees came back above zero
in function mode and the router's count fell from 31,974 to 4,793. The
loop region's density then no longer bounds where repair cells go, so a
lower one spreads the loop without taking its margin (e, f), unlike the
same settings with the regions kept (a to c). At 0.60 the route left 1,512
markers, 687 of them at the centre channel's south mouth, where the 304
control port buffers of each edge stood edge to edge under their pins;
three free sites beside each (g, 15 and 16 rows deep) took the route to
931. The figures move a lot between draws: another seed of global
placement gave 2,870 tracks after the trees against 1,897 (k), and another
seed of the router 1,066 markers against 931 (m). The lower loop density
and the free sites were committed together (8822a4b).

Keeping a quarter of the upper layers' tracks back in the global route
(o, p) gave the router guides it could better follow (10.6 to 12.2% of the
die over what detailed routing can fill, against 14.9%), but 778 and 869
markers lie within the spread of the draws above, as do q's 1,144. None of
o to q was committed.

Not taken: the APB region spread further west (h), whose read and
configuration wires then crossed the loop's west end and overflowed there;
twelve free sites (i), whose taller block pushed the request banks into the
south channel's middle; and nets over 120 um held to M6 and M7 (j), which
crowded those layers over the tiles next to the centre channel.

Control pins in two channels
----------------------------

The centre channel's south end held the 304 control pins of the south
edge and their buffers. Of these, the credits, ``out_valid`` and
``out_class`` (56 an edge) serve the credit counters and flit control at
the loop region's west end, about 100 um west. Their row now lies over the
channel between u_tile2 and u_tile3, and each control port buffer is
fixed in the rows of the channel nearest its pin: 56 in 3 rows there, 248
in 13 rows at the centre (r, commit 7d846a9). The overflow after the trees
halved (1,897 to 905 tracks), the loop's margin on the tree stage rose to
+21.1 ps, and the route left 128 markers, 61 of them M7 shorts over
u_tile4. Keeping a quarter of the upper layers back in the global route as
well (s) gave 136.

Narrower M7 straps
------------------

Of r's 128 markers, 61 were M7 shorts over u_tile4 beside the centre
channel, and the router's own diagnosis was:

.. code-block:: text

   Why: the count no longer falls. Cure: fewer wires over blocks (most over
   u_tile4): move or turn them so that buses go round, widen the channels,
   or thin out the supply straps that cross them.

M7 is the only layer that the top's north-south wires have over the tiles,
and its straps, a pair every 10.8 um at 0.544 um, took about a tenth of its
tracks. At 0.416 um, the next width of the layer's table (t, commit
89351e1), the overflow after the trees fell from 905 to 473 tracks and the
route left 52 markers, 33 of them M7 shorts over u_tile4. Our drop
estimate (``make core-ir``, each on its own placement) went from 0.922% to
0.933% on VDD and from 1.020% to 1.036% on VSS, against 1.92%.

Mending the markers
-------------------

Ways of mending a routed layout, tried on the routes of trials e, g and r.
Only the router's own mend is in the flow (``make core-eco``).

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Mend
     - Markers after
   * - The router's own mend (``make core-eco``, on trial e: 1,512)
     - 1,505
   * - A second call of the router on the routed layout (trial e: 1,512)
     - 1,402
   * - Two free sites each side of the 1,071 cells under the markers, then
       legalisation (3,866 cells moved), new global routes for the nets of
       moved cells and of the markers (5,824), and detailed route
     - 9,882
   * - New global routes and detailed route for the 684 nets in markers,
       without moving cells
     - 4,318
   * - The route of g with a time limit of 45 min, which lets the router
       start again while starts gain (router on seven threads)
     - 931, no start gained
   * - A second call of the router on trial r's route (128), six threads
     - 118

Where the markers are
---------------------

The 931 markers of the route from 8822a4b: 460 lie in the south channel
and its edge rows from x 300 to 340 um, 143 over the centre channel and
tiles 3 and 4 within 12 um of the south channel (mostly M6 and M7 shorts),
and no 10 um bin elsewhere holds more than 40. From x 320 to 350 um in the
south channel and its edge rows there are 433, against 687 on trial e. The router's worst places:

.. code-block:: text

   Violations left: 162 Lef58EolKeepOut on M4, 123 Short on M7, 100 Lef58EolKeepOut on M2,
     73 Short on M6, 72 Lef58SpacingEndOfLine on M4, 51 Lef58SpacingEndOfLine on M2, ...
     40 at ( 329.90 3.11 ) - ( 331.14 4.19 ): more nets than tracks
     35 at ( 329.93 1.46 ) - ( 331.10 2.86 ): more nets than tracks
     31 at ( 332.66 10.30 ) - ( 333.67 11.32 ): more nets than tracks
     24 at ( 331.63 11.52 ) - ( 332.59 12.04 ): more nets than tracks
     23 at ( 326.91 0.14 ) - ( 328.20 0.91 ): more nets than tracks

These are the control port buffer block at the centre channel's south end,
its edge against u_tile4's flit buffers, and the corner of u_tile4 where
the south channel's wires turn into the centre channel. Of the 1,756 nets
whose global routes pass x 326 to 336 um below y 14 um, 239 are the control
port buffers' outputs, 289 setup buffers, 148 hold buffers and 140 slew
buffers. The south channel also carries what the north does not: the
clock root and the shift-clock generator, and about 100 scan nets from the
west edge to the tiles' south edges (53 of the 666 nets that cross x 300
um in the south channel are scan inputs).

Tree stage and layout of 8822a4b
--------------------------------

``make core-clock-report`` on the tree stage passes as before: port
registers 9.9/10.9 ps about their mean at SS and 34.5/5.5 ps at FF (limit
50), phase spreads 23.0/1.8/1.3/1.8 ps at SS and 41.8/10.5/9.9/10.5 ps at FF
(limit 100), no clock pin over 60 ps at TT (worst 22.9 ps). With the
regions gone, each tree buffer is placed at its loads and legalised there
(farthest 15.6 um, the APB tap's first buffer). The hold step put in 567
port load delays (1,077 left to the repair for want of setup), 332 scan
input delays and 2,597 hold buffers, and took 11 delay cells out again for
setup.

On the global routes, setup at SS is -287.4 ps (was -307.3) and 12 pins
are over their slew limit (was 208): the scan_en pins of tiles 2 to 7
(worst u_tile3 at 668.0 ps against 319.8 ps) and six logic and buffer
pins.

The route's layout went through ``make core-eco core-final core-views
core-picture`` (2 min). The router's mend in the ECO stage took the markers
from 931 to 848 and the repair was passed over, as it needs a route
without shorts. The final report again refused the shorted layout, the
stand-in extraction wrote the SPEF, and the views were written from it, so
their delays are estimates.

Not run: the sign-off on this layout, its DRC and LVS (its markers decide
them), the ECO repair, IR drop and flat timing on its extraction.

``make core-scan-shift`` on both levels' final netlists of this layout
passes: 106 chains of 370 to 396 flops, 47,070 bits compared in the shift,
all 39,535 flops known after capture (246 s). Its placed global route's
worst places lay at the loop region's west edge (x 213 um) in both long
channels and along the south channel from there to the centre channel.

Tree stage and layout of 7d846a9
--------------------------------

Built in ``build/`` from commit 7d846a9 (``make core-grt core-route``, 27
min), it repeats trial r: placed +46.8 ps and 1,639 tracks, 905 tracks
after the trees, 128 router markers. The hold step put in 546 port load
delays (1,109 left to the repair for want of setup), 364 scan input delays
and 3,302 hold buffers. Functional setup at SS is -3.0 ps at the request
banks (loop +21.1 ps), hold at FF -18.2 ps there; in shift, hold at FF is
-34.5 ps at the scan ports and -29.6 ps at other registers. On the global
routes setup at SS is -272.7 ps and 27 pins are over their slew limit,
worst u_tile3/scan_en at 703.7 ps.

``make core-clock-report`` passes: port registers 8.0/10.9 ps about their
mean at SS and 32.3/5.6 ps at FF, phase spreads 13.6/1.8/1.3/1.8 ps at SS
and 33.8/10.5/9.9/10.5 ps at FF, no clock pin over 60 ps at TT (worst 28.0
ps).

``make core-eco core-final core-views core-picture`` (2 min): the router's
mend left 120 markers and the repair was passed over; the final report
refused the shorted layout, so the SPEF is the stand-in extraction's and
the views' delays are estimates.

``make core-scan-shift`` on both levels' final netlists of this layout
passes: 106 chains, 47,070 bits compared in the shift, all 39,535 flops
known after capture (244 s).

Tree stage and layout of 89351e1
--------------------------------

Built in ``build/`` from commit 89351e1 (``make core-grt core-route``, 20
min), it repeats trial t: placed +36.2 ps and 1,339 tracks, 473 tracks
after the trees, 52 router markers after 10 rounds on eight threads, 33 of
them M7 shorts over u_tile4, which the router's mend in ``make core-eco``
leaves at 52. Functional setup at SS is -0.3 ps at the request banks (loop
+20.4 ps), hold at FF -27.1 ps there; in shift, hold at FF is -40.7 ps at
the scan ports and -38.5 ps at other registers. On the global routes setup
at SS is -299.9 ps and 31 pins are over their slew limit, worst
u_tile3/scan_en at 531.6 ps. ``make core-clock-report`` passes: port
registers 6.5/11.0 ps about their mean at SS and 31.9/5.6 ps at FF, phase
spreads 16.8/1.8/1.3/1.8 ps at SS and 37.7/10.5/9.9/10.5 ps at FF, no clock
pin over 60 ps at TT (worst 25.0 ps). ``make core-ir`` on the placement:
0.933% VDD and 1.036% VSS (limit 1.92%). The final database, GDS, views
and pictures in ``doc/images`` come from this layout, with the stand-in
SPEF, so the views' delays are estimates.

``make core-scan-shift`` on both levels' final netlists of this layout
passes: 106 chains, 47,070 bits, all 39,535 flops known after capture
(239 s).

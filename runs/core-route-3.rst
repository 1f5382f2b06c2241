Detailed routing of the tenth placement, and the clock buffers in the regions
=============================================================================

RTL 3476843. The tenth placement (``runs/core-place-9.rst``) and its tree
stage (``runs/core-cts-4.rst``), then ``make core-grt`` and the detailed
route, placement and trees on four threads and the router on eight. The
first route after the fourth top was run here. Each attempt below changed
one thing, for the reason given, and two of them ran flow states that were
not committed.

Repair on the global routes
---------------------------

The electrical repair on the global routes (the flow's ``post_global_route``
step of 84ac54d) found 147 slew and 3 load violations, but also 11,343 nets
"into or over blocks that need sharper edges" and 12 set or reset nets that
switching neighbours could flip. It put 9,011 buffers in 8,215 nets, mostly
against crosstalk, which no sign-off limit asks for, and setup at SS went
from -376.0 to -720.1 ps. With those cures turned off (a scratch run, not
committed) it still put 4,030 buffers on 3,779 nets within 10% of a limit.
The wire length grew from 917k to 1,129k um, because the placed cells are
fixed and new buffers go into far gaps, and setup fell to -3.85 ns. The
step now only times the routes and lists the violators (9cba881): 208 pins
over their slew or load limit on the global routes, worst ``u_tile2/scan_en``
at 859 ps against 320 ps (driven by one ``NOR2x1`` over 86 um) and the
request banks' SE pins at about 520 ps. These are left to the ECO on a
routed top.

Routes
------

Overflow is the global router's last count of tracks over capacity
(GRT-9038), as in the earlier records; the commit message of 9cba881 quotes
the total of its congestion table instead (9,108 and 6,978 tracks).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Attempt
     - Overflow after the trees
     - Setup at SS on the global routes
     - Router markers left
     - Taken
   * - 1. Tree stage of 84ac54d, no repair on the global routes
     - 6,394 tracks
     - -376.0 ps
     - 11,382 after 5 rounds, 9 min 54 s
     - yes
   * - 2. As 1, with every cell that stands in a region made a member of
       it before each legalisation (not committed)
     - 17,587 tracks
     - -419.7 ps
     - 101,219 after 10 passes, stopped by hand
     - no
   * - 3. As 1, with no hold buffers (not committed)
     - 6,818 tracks
     - -545.2 ps
     - 11,701 after 5 rounds
     - no
   * - 4. As 1, with the tree buffers placed at their loads (9cba881)
     - 4,965 tracks
     - -311.3 ps
     - 33,835 after 10 rounds
     - yes (trees)
   * - 5. As 4, with the scan input delays and the delay cells that broke
       setup taken out (8e0ebe6)
     - 4,764 tracks
     - -307.3 ps
     - 31,974 after 10 rounds, 6 min
     - yes (hold step)

The router ends each run itself when the count falls too slowly; on the
first: "the count falls too slowly to reach 0 (12983 to 12473 in 16
passes). Cure: more room at the places above". Its last table on the first
route:

.. code-block:: text

   Violations left: 1650 Lef58EolKeepOut on M2, 1564 Lef58EolKeepOut on M4,
     953 Short on M7, 880 Short on M6, 827 Lef58SpacingEndOfLine on M2, ...
     137 at ( 231.84 10.08 ) - ( 233.32 11.53 ): more nets than tracks
     100 at ( 231.94 5.78 ) - ( 234.18 7.18 ): more nets than tracks

Where the markers are. Counted by 20 um of x on the first route, most lie in
the south channel: 2,053 at x 320 to 340 (the clock root and the control
port buffers of ports 8 to 15), 3,097 at x 200 to 240 (the APB region and the
loop region's west end), and 705 at x 340 to 360. The fourth route's worst
places are the first rows of the south channel at x 229 to 237 and 272 to
282, among the flit pins (79 and 130 die pins there) and their port buffers.
The nets in those markers are mostly repair buffers' nets (477 of the 660
net names in the 331 markers at x 229 to 236), then flits.

Cause. The legaliser keeps every cell that is not a member of a region out
of it, and the loop and APB regions cover the channels near the centre. On
the fourth tree stage 4,513 repair cells belong to no region (3,001 setup
rebuffers, 1,204 slew buffers, 177 length buffers and 131 port delay cells),
and the repair sets them down in gaps outside the regions, many in the port
buffer rows at the die's edges, where the flit wires run to the tiles. The
tree builder's buffers were kept out the same way (next section). Making
every such cell a member (attempt 2) put them back among their nets, but
the regions then held more than they can route: the global route's overflow
after the trees went up from 6,394 to 17,587 tracks. Attempt 3 shows that
the tree stage's hold buffers do not cause the markers. Taken with the
placed overflow that ten placements have not brought to zero, the channels
near the centre carry more logic and wire than their tracks hold at this
die size (66,412 um2 against a limit of 66,800), so the routing target stays
open in ``signoff/pending`` with its best figure, 11,382 markers.

Tree buffers at their loads
---------------------------

On the tree stage of 84ac54d none of the 226 tree buffers stood inside a
region: 196 were in the port buffer rows at the die's edges, and the worst
leaves of the centre channel's bins drove their registers from 113 to
124 um away (``clkbuf_leaf_6_clk_tap_channel2`` at (272.1, 101.8) for
registers around (328.1, 39.0), 230.2 ps of slew at TT). Placed at its
sinks and legalised, that buffer went back 65 um; made a member of the loop
region first, it moved 0.4 um. ``flow/core/clock_leaves.tcl`` now runs
after the tree, leaves first, and makes each buffer a member of the region
at the middle of its loads and places it there.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Tree stage (``make core-cts``, ``make core-clock-report``)
     - 84ac54d
     - 9cba881
   * - Clock pins over 60 ps at TT, worst
     - 625 of 3,993, 230.2 ps
     - 0 of 3,993, 36.3 ps
   * - Port registers about the mean, SS / FF (limit 50)
     - 16.2/11.3, 34.8/14.8 ps
     - 12.3/11.1, 35.2/5.6 ps
   * - Phase 0 spread, SS / FF (limit 100)
     - 34.0, 54.4 ps
     - 21.1, 36.8 ps
   * - Setup at SS after the setup repair
     - -138.2 ps
     - -49.1 ps
   * - Func setup at SS after hold repair: loop, tile control, APB, other
     - -101.0, -141.0, -50.0, -147.7 ps
     - -26.4, +13.1, +50.4, -229.3 ps
   * - Func hold at FF: SI pins, other registers, flit inputs
     - -37.9, -24.5, +4.9 ps
     - -34.0, -25.6, +0.8 ps
   * - Shift hold at FF: flit inputs, scan ports
     - -2.9, not read
     - -7.1, -40.6 ps
   * - Port load delays, hold buffers
     - 543, 3,207
     - 558, 3,132

The one path at -229.3 ps runs from ``req_dest[189]`` through a port delay
cell (``HB4xp67``) that the hold repair's legaliser had put 100 um from both
its driver and its load, for the same reason. Placed at its load in a
scratch session, the worst became -45.2 ps. Done for every port delay cell
in the hold repair (a trial, not committed), the worst moved to another such
cell, ``port_hold_23752212`` before a setup rebuffer, with 423.5 ps of slew
on 18.3 fF (-232.7 ps); the overflow after the trees fell to 3,100 tracks
but setup on the global routes went to -428.2 ps, so it was not taken. A
delay cell as weak as ``HB4xp67`` costs setup wherever its load is not next
to it, which the 150 ps of setup checked before insertion does not cover.

The fourth route's layout was taken through the final steps (fill, final
report, GDS merge) and ``make core-views``: the final report refused to
extract the shorted layout (RCX-0577), the stand-in extraction wrote the
SPEF, and the abstract (17,294 pins), the pin order and both timing views
were written. The ECO mended no markers (34,566 left by its own count) and
was passed over, as it needs a route without shorts.

Not run: the sign-off on this layout (its markers decide routing, DRC and
LVS, and its slack rests on a shorted layout), the ECO's repair, and a
second draw of any attempt; the router's outcome moved from 11,382 to 33,835
markers between attempts 1 and 4, whose global routes differ by 1,429
tracks, so single routes do not rank small changes.

``doc/images/xbar_core_final.png`` now shows the fifth route's layout
(``make core-picture``), markers and all.

Scan input delays
-----------------

On the tree stage of 9cba881, 118 SI pins still missed hold at FF, by up to
34.0 ps. Each was a chain passing from one clock bin to another: on the
worst, ``u_credit_south.credit_stop[28]`` (bin ``south0_1``, clock at
415.0 ps early) into the SI pin of ``u_credit_south.count[104]`` (bin
``channel0_1``, 503.7 ps late). The two clock paths part at the core arm,
and only 34.6 ps of pessimism is taken back. The hold repair had spent its
cap of 5% on the request banks and left them. The hold step now gives every
SI pin short of hold, where its setup allows, a delay cell of its own at
its register and in its region, before the general repair.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Tree stage
     - 9cba881
     - with scan input delays
   * - SI pins, hold at FF, every mode
     - -34.0 ps
     - +3.7 ps (255 delay cells)
   * - Func setup at SS: worst, loop
     - -229.3, -26.4 ps
     - -230.3, -24.4 ps
   * - Func hold at FF, other registers
     - -25.6 ps
     - -25.0 ps
   * - Shift hold at FF: scan ports, other registers, flit inputs
     - -40.6, -37.5, -7.1 ps
     - -40.5, -36.7, -6.9 ps
   * - Hold buffers of the general repair
     - 3,132
     - 3,109
   * - Overflow after the trees, setup on the global routes
     - 4,965 tracks, -311.3 ps
     - 3,584 tracks, -347.4 ps

The fifth route in the table above has them.

Delay cells that broke setup
----------------------------

After the hold repair, the hold step now takes out every port or scan delay
cell whose output misses setup at SS, because legalisation can set such a
weak cell away from its load after its setup was checked. On the tree stage
with the scan input delays it took out 7 cells:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Tree stage
     - scan input delays (a86802b)
     - delay cells that broke setup taken out
   * - Func setup at SS: worst, loop
     - -230.3, -24.4 ps
     - -50.8, -24.4 ps
   * - Func hold at FF: other registers, SI pins
     - -25.0, +3.7 ps
     - -25.0, +3.7 ps
   * - Overflow after the trees, setup on the global routes
     - 3,584 tracks, -347.4 ps
     - 4,764 tracks, -307.3 ps

The overflow after the trees moves by about 1,000 tracks between tree stages
that differ by a few cells, so it is read as a range, not ranked.

``make core-clock-report`` on the tree stage of 8e0ebe6 passes as on 9cba881:
port registers 12.4/11.1 ps at SS and 35.1/5.6 ps at FF, phase spreads
21.0/1.8/1.3/1.8 ps at SS and 36.8/10.5/9.9/10.5 ps at FF, no clock pin
over 60 ps at TT (worst 36.6 ps).

The fifth route's layout went through the same final steps and views
(stand-in SPEF again); these are the views that ``make views`` copies.

Constraint checks on the fourth route
-------------------------------------

``signoff run signoff/xbar_core.toml --only sdc,exceptions,constrained -j 4``
was started on the fourth route's layout (judged where the revised limits
time ``rst_n`` in the test modes at the ``test_clk`` pin). It gave no
verdict: the constraint audits at SS of the functional mode (1 h 42 min)
and of shift (about 2 h 50 min) ran to their end, the capture audit was
still running after 1 h 20 min, and the run was stopped by hand at
3 h 12 min, before the session ended. The three items stay open. The next
such run needs its own machine time of four hours or more.


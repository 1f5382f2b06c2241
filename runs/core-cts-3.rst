Tree stage of the designed clock structure
==========================================

RTL 3476843, flows 59adc72 (trial c), da2af5d (trial f) and 7c7a020
(trial g, the flow as committed); the ninth placement (``runs/core-place-7.rst``), which both
flows place alike; ``make core-cts core-grt``, four threads. Earlier
states of the structure, on the seventh and eighth placements, and two
trials that were not taken are recorded here too.

Structure
---------

The trunks, root, branches and tile taps are as the implementation plan
describes them (Clock distribution). What changed between the three trials
is how the top's registers hang from the root:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Trial
     - Core registers
     - Found
   * - a (seventh placement)
     - One tap in the centre channel, LVT cells below the root, delay
       buffers added after the tree
     - Leaf tree 194 to 264 ps (70 ps of skew), 185 ps of slew at a
       register. Core registers with the tiles' flops at SS (785.9 against
       792.4 ps) but 56 ps after them at FF (547.8 against 491.4 ps). The
       added delay buffers landed in full rows, and legalisation moved
       cells up to 100 um, which slowed the loop's data paths by about
       250 ps. Setup -234.0 ps after the tree.
   * - b (eighth placement)
     - One tap, RVT below the root, delay chains placed and kept free
       before global placement and shortened after the tree
     - FF within 12 ps of the tiles' flops; leaf tree 246 to 355 ps (109
       ps of skew). The hold session's electrical repair put 411 weak
       buffers on the command bus and setup fell from -120.6 to -627.5 ps.
   * - c (ninth placement)
     - 18 bins of channel of at most 40 um, each with a tap, a delay chain
       kept free before placement, and a leaf tree; no electrical repair in
       the hold session
     - Figures below.

One tree over the whole span did not balance with any setting tried on the
eighth placement: 88.1 ps of skew and 206.7 ps of slew at a register with
the stock clusters, 132.2 and 186.7 ps with a sink slew limit of 50 ps,
70.7 and 110.9 ps with clusters of 32 sinks over 40 um and that limit. So
the loop's registers do not share one leaf tree as design review CR-1
asked; they share everything down to the hubs, and the bins' trees are
short. In trial c the bins' own trees had 3 to 15 ps of skew, except the
four bins of 345 to 390 registers at the west end (35 to 43 ps, 125 to 174
ps of slew).

Clocks (trial c)
----------------

``make core-clock-report`` on the tree stage, before hold repair:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - FF
     - Limit
   * - Tiles' flops (pin plus view insertion)
     - 843.8 to 862.0 ps
     - 510.2 to 516.0 ps
     - 
   * - Core registers, mean
     - 846.3 ps
     - 492.5 ps
     - 
   * - Port registers on clk, below / above the mean
     - 27.0 / 28.0 ps
     - 37.3 / 30.4 ps
     - 50 ps
   * - Phase spreads 0 / 1 / 2 / 3
     - 56.2 / 3.9 / 2.7 / 3.9 ps
     - 67.7 / 10.7 / 10.2 / 10.7 ps
     - 100 ps
   * - Clock-pin slew at TT
     - 882 of 3,993 pins over, worst 169.5 ps
     - 
     - 60 ps

On the third routed top the port registers had spread 173.4 ps, the phases
107 to 128 ps and the clk registers 282 ps; 1,582 pins were over the slew
limit, worst 256.9 ps. The slew misses sit in the four large west bins.

Hold repair in one session (trial c)
------------------------------------

The merged constraints matched the worse of the modes on all 812 compared
figures (``check_merged: PASS``, within 1 ps better and 2 ps worse). The
repair then added 2,930 hold buffers and stopped at its cap of 5% of the
cells. Worst figures by mode, before and after:

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Mode
     - Setup SS before
     - Setup SS after
     - Hold FF before
     - Hold FF after
   * - func
     - -292.5 ps
     - -293.9 ps
     - -64.5 ps
     - -57.4 ps
   * - shift and capture (rst_n release aside)
     - +514.5 ps
     - +480.2 ps
     - -82.9 ps
     - -72.0 ps

The test modes' rst_n removal at the test-clock reset synchroniser (-455.4
ps at FF) is cut from the repair as before and stays for sign-off. The
repair bought little hold for its cells: the flit inputs stay at -41.8 ps
in function mode and -56.2 ps in shift, where the tiles' own input hold
arcs need more than the port buffer gives.

Setup after the trees (trial c)
-------------------------------

The worst functional path is a tile control input: from
``u_flit_ctrl_south.g_output[1].u_skid_ctrl.ctl_skid_write[1]`` to
``u_tile7/ctl_skid_write[19]``, launched at 838 ps and captured at the tile
pin at 551 ps plus a setup of 21.5 ps, with 1,030 ps of data path in weak
buffers over 280 um::

               838.0  838.0   clock network delay (propagated)
                     1867.9   data arrival time
               551.3 1551.3   clock network delay (propagated)
                     1580.6   data required time
                     -287.3   slack (VIOLATED)

The top's registers clock with the tiles' flops, about 210 ps after the
tiles' pins, so every path from a top register into a tile loses that much
against ideal clocks. The allocation loop's registers are at -132.1 ps
before hold repair and -159.7 ps after it.

Global route (trial c)
----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - core-cts-2
     - This run
   * - Overflow of the first global route after the trees
     - 85,856 tracks
     - 14,996 tracks
   * - Setup at SS on the global routes
     - -1,353.4 ps
     - -607.3 ps
   * - After the flow's electrical repair on the global routes
     - -1,629.5 ps, 12,402 buffers
     - -763.0 ps, 12,088 buffers, 69.6k tracks

Smaller bins (trial d, not taken)
---------------------------------

Bins of at most 25 um (31 taps, the tenth placement, +35.9 ps and 14.0k
tracks at placement, flow not committed) brought the slew misses at TT to
698 pins, worst 122.2 ps, and the port registers to within 31.0 / 19.0 ps
of the mean at SS, but the loop fell to -436.5 ps after the hold repair
(-159.7 ps with bins of 40 um) and the tile control inputs to -309.9 ps.
The 40 um bins stay.

A slew aim of 40 ps for the tree builder on the ninth placement (trial e,
``make core-cts CORE_CTS_MAX_SLEW=40``, not taken) left 937 pins over the
limit, worst 163.0 ps, so the misses do not come from the aim: they sit in
the four west bins of 345 to 390 registers (``u_credit_north`` worst). The
same trial's setup repair after the trees ended at -149.7 ps where trial c
ended at -292.5 ps on the same cells, and after hold repair the tile
control inputs read -462.5 ps: the figures after the trees move by 150 ps
between runs that differ only in the leaf trees.

Split bins, no electrical repair in the hold session (trial f, da2af5d)
-----------------------------------------------------------------------

Two changes, each at a cause found above. Bins of more than 240 registers
get two taps, one for each side of the bin's middle. The merged hold
session no longer runs the electrical repair: in trial c it had turned
``rst_n`` into a chain of about 50 weak buffers (rst_n to the test-clock
reset synchroniser from +18.3 to -177.5 ps, and to -1,548.4 ps on a rerun
with the split bins) and slowed the tile command bus (-91.3 to -653.1 ps on
that rerun).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Trial c (59adc72)
     - Trial f (da2af5d)
   * - Port registers on clk about the mean, SS / FF
     - 27.0/28.0, 37.3/30.4 ps
     - 19.4/23.8, 37.6/12.5 ps
   * - Phase 0 spread, SS / FF
     - 56.2 / 67.7 ps
     - 44.0 / 50.2 ps
   * - Clock pins over 60 ps at TT
     - 882, worst 169.5 ps
     - 627, worst 126.9 ps
   * - Func setup SS before / after hold repair
     - -292.5 / -293.9 ps
     - -226.7 / -226.7 ps
   * - Func hold FF before / after hold repair
     - -64.5 / -57.4 ps
     - -61.0 / -61.0 ps
   * - Shift hold FF before / after (rst_n release aside)
     - -82.9 / -72.0 ps
     - -90.9 / -91.3 ps
   * - Hold buffers (cap 5%)
     - 2,930
     - 3,207
   * - Overflow of the first global route
     - 14,996 tracks
     - 27,396 tracks
   * - Setup at SS on the global routes
     - -607.3 ps
     - -532.7 ps
   * - After the electrical repair on the global routes
     - -763.0 ps, 12,088 buffers
     - -1,094.9 ps, 10,178 buffers, 60.1k tracks

In trial f the worst functional setup after the trees is the allocation
loop (-226.7 ps) and the tile control inputs read -94 ps. The hold repair
reaches its cap without mending the worst ends: the flit inputs stay at
-41.5 ps in function mode and -67 ps in shift at FF, the request trackers'
inputs at -61 ps. The global route after the trees overflows by twice as
many tracks as trial c's; the hold buffers and the second set of taps are
in the same channels, and this was not taken apart further.

Sizes kept in the setup repair (trial g, 7c7a020)
-------------------------------------------------

Trial f's worst path after the trees was the loop path of the ninth
placement with the same cells, slower by about 230 ps: the setup repair
after the trees had sized every cell for slack and area (38,201 resized,
3,176 smaller, 24,608 to another threshold voltage) and shrunk the
placement's buffers on the loop (BUFx6f to BUFx2). With no cell made
smaller:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Trial f (da2af5d)
     - Trial g (7c7a020)
   * - Func setup SS after the setup repair / after hold repair
     - -226.7 / -226.7 ps
     - -120.3 / -120.4 ps (the loop)
   * - Tile control inputs after hold repair
     - -94 ps
     - -47.2 ps
   * - Func hold FF before / after hold repair
     - -61.0 / -61.0 ps
     - -60.8 / -51.1 ps
   * - Shift hold FF before / after (rst_n release aside)
     - -90.9 / -91.3 ps
     - -82.8 / -73.1 ps
   * - Hold buffers (cap 5%)
     - 3,207
     - 3,228
   * - Overflow of the first global route
     - 27,396 tracks
     - 17,056 tracks
   * - Setup at SS on the global routes
     - -532.7 ps
     - -419.3 ps
   * - After the electrical repair on the global routes
     - -1,094.9 ps, 10,178 buffers
     - -1,154.3 ps, 10,014 buffers, 59.0k tracks

The clocks are those of trial f (``make core-clock-report``: 628 pins over
60 ps at TT, worst 127.3 ps; port registers 18.9/23.8 ps at SS and
37.6/12.5 ps at FF; phase 0 43.8 ps at SS and 50.0 ps at FF). The flit
inputs stay at -41.3 ps of hold in function mode and -55.4 ps in shift at
FF. The flow's electrical repair on the global routes adds about 10,000
buffers into channels that already overflow and costs 735 ps; it is still
in the flow, because the sign-off's electrical limits need its repairs.

A hold repair that keeps nothing in hand at ends that already meet
(``-hold_missed_only``, trial h on trial g's flow, not taken) gave the same
figures: 3,181 buffers to the cap, hold -51.1 ps func and -73.1 ps shift
at FF. The ends that the cap leaves are the request trackers' and the flit
inputs, fed straight from ports whose hold budget counts from the mean
arrival. A cap of 10% (trial i, not taken) let the repair add 6,471
buffers and left the same worst figures (-51.1 ps func, -73.1 ps shift at
FF), so these ends are not mended by buffers on their own; that was not
taken further.

Not done: detailed routing (the gate of no overflow is not met), and the
four large west bins, the tile control paths and the flit input hold are
open.

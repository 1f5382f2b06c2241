Tree stage: port hold, bin trims and what moves the figures
==========================================================

RTL 3476843; ``make core-cts core-grt`` after ``make core-place``, four
threads. The starting point is trial g of ``runs/core-cts-3.rst`` (commit
7c7a020): functional setup at SS -120.4 ps after the trees, hold at FF
-51.1 ps in function mode and -73.1 ps in shift, 628 clock pins over 60 ps
of slew at TT, 17,056 tracks of global-route overflow after the trees.
The trials below ran flow states between that commit and the ones that
follow this record, none of them committed as run; each says what it
changed.

Port hold at the fast corner
----------------------------

Read on trial g's tree stage (FF, function mode, parasitics from the
placement): 7,975 of the 8,192 flit inputs miss hold, worst -46.6 ps, and
1,297 of the 1,849 VC head loads, worst -56.5 ps. The cause is in the
constraints, not the tree. A port's hold budget counts from the register
nearest the mean clock arrival, timed at the early derate, and the
capturing flop is timed at the late one; between the two clock paths
(about 470 ps at FF) there is no common path that pessimism removal could
take back. That costs about 45 ps, and the tile's hold arc at its flit pins
is 81.4 ps at FF. The hold repair could not mend these ends: it reached its
cap of 5% of the cells (3,228 buffers) and a cap of 10% left the same worst
figures.

.. code-block:: text

   u_tile2/in_flit[689], FF, function mode
     reference register's clock, early      428.5
     data: port, BUFx2 port buffer           445.6 arrival
     u_tile2/clk, late                       396.8
     uncertainty and tile hold arc  8.0 + 81.4
                                             -40.6 slack

Swapping every flit port buffer for ``HB4xp67`` in a scratch session of
that database left 114 flit ends short of hold (worst -3.5 ps) with setup
at SS still met (+120.7 ps before, +12.0 ps after). The VC head buffers
also drive the allocation loop, so the same swap there broke setup
(-344.7 ps); their hold is mended at each register that takes them, with a
delay cell of its own (``flow/core/repair_hold.tcl``, about 500 of them).

Placing the flit port buffers as ``HB4xp67`` at the top cost the placement
dearly, whichever way it was done:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Flit port buffers at the top
     - Loop at placement
     - Placed overflow
     - Taken
   * - ``BUFx2`` (ninth placement)
     - +32.1 ps
     - 11,732
     - 
   * - ``HB4xp67`` from the start
     - +11.9 ps
     - 31.6k
     - no
   * - as above, their nets kept from buffering
     - +16.9 ps
     - 31.8k
     - no
   * - ``BUFx2`` in sites of ``HB4xp67`` width, swapped after placement
     - +28.3 ps
     - 14.1k
     - no
   * - the last, with the later grid and port-buffer placement
     - -1.1 ps
     - 5,818
     - no
   * - the same without ``HB4xp67`` sites
     - +35.5 ps
     - 2,461
     - 

With the buffers swapped after placement, the tree stage had no flit input
short of hold at FF in function mode. The wider sites fill the port rows
from 62% to 74%, and the repair's own cells, pushed out of them, were
legalised up to 196 um away. The flit inputs' allowance therefore moved
into the tile: its functional constraints keep 50 ps of hold in hand at
the flit inputs, and its flow puts one ``HB4xp67`` in front of each
input's flops (``flow/tile/post_cts.tcl``). The tile's fast view then asks
16 to 36 ps of hold at ``in_flit`` where it asked 81 ps.

Clock bins
----------

The bins' delay chains are shortened in whole ``BUFx4`` steps of about
33 ps at SS, which left bins up to 15 ps off their target. Trimming each
bin's last two delay cells to one of seven cells no wider than a ``BUFx4``
(``flow/core/clock_tune.tcl``) brought every bin within 5 ps of the tiles'
mean on the ninth placement (core registers 826.4 to 874.8 ps, mean 850.8
against 850.9 ps at SS), where the whole steps left 830 to 878 ps.

Not taken:

* Two delay cells shared by all bins in front of the arm at the root, to
  put more of the latency on the common path: the cells at the root pushed
  placed cells of the south channel up to 190 um away, and with three of
  them one bin ended 28 ps early with no cell left to take out.
* Leaf clusters of at most 20 um and 16 registers: 814 clock pins over
  60 ps at TT, worst 185.8 ps, and port registers 51.6 ps above the mean.
* Bins of 8 um width kept free for the leaf buffers: 930 pins over, worst
  253.8 ps.

The slew misses at TT come from where the leaf buffers stand, not from the
tree's aims. On trial g the leaf buffer ``clkbuf_leaf_13_clk_tap_channel2``
sat at (392.3, 101.8) um, 125 um from its 16 registers in the centre
channel, driving 22.5 fF of wire: its own slew was 15.7 ps and its
registers saw 185.8 ps. The channels around the loop had no free site
nearer when the tree was built.

Setup after the trees
---------------------

The setup repair after the trees (``flow/core/repair_setup.tcl``) took
itself back in most runs of this session: its own rows reached +14 ps,
and the layout timed in full afterwards was hundreds of picoseconds worse
(RSZ-9930), so it kept only what a second pass on the ends within reach
gave. On one tree stage the same repair with ``-skip_placing_again`` or
``-skip_last_gasp`` was taken back too; with sizing alone it ended at
-444.1 ps. Runs that differ only in the bins' trims ended at -120.4 ps
(trial g) and -306.3 ps. The figures after the trees are therefore not
yet a measure of the structure, and no flow state of this session
improved on trial g there.

Placement repair and legalisation
---------------------------------

On one placement the placement repair ended at +55.7 ps in its own rows,
and after legalisation the top stood at -99.1 ps: cells had moved up to
196 um, and 2,817 repair buffers sat more than 30 um from the middle of
their pins, many at the edge of the loop or APB region, whose group they
had joined. A further round of repair on the legalised placement
(``flow/core/repair.tcl``) took that placement to -6.5 ps, with no cell
moved more than its own width in the last legalisation. Moving each
repair buffer into the region of the middle of its pins, or out of all of
them, before legalisation made it far worse (-537 and -705 ps, 116k to
147k tracks of overflow), because the regions are full; not taken.

Global route after the trees
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - First route after the trees
     - After the flow's repair on it
     - Buffers added
   * - trial g (``runs/core-cts-3.rst``)
     - 17,056 tracks
     - -1,154.3 ps
     - 10,014
   * - trims and port delays, ninth placement
     - 31,237 tracks
     - -1,298.7 ps
     - 9,676
   * - with the later grid and port-buffer placement
     - 6,440 tracks
     - not run
     - 
   * - as above, with ``HB4xp67`` sites and the extra placement round
     - 12,690 tracks
     - -1,683.1 ps
     - 16,813

The tree stage as committed
---------------------------

The flow of this record's commit on the tenth placement
(``runs/core-place-9.rst``), ``make core-cts core-grt``: the bins' trims,
the per-load delays on the VC head and credit inputs, a round of sizing
alone after the setup repair, and no hold buffer on the nets from the pins
to their port buffers (on the run before, the hold repair put two buffers
of 32 fF each on ``req_dest[200]`` ahead of its buffer and the request bank
behind it fell to -469.6 ps). The tile is the one with its flit input
allowance (``runs/tile-signoff-4.rst``).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Trial g (``runs/core-cts-3.rst``)
     - This flow
   * - Core registers at SS after the trims
     - 830.2 to 878.2 ps, mean 848.1
     - 833.4 to 871.4 ps, mean 847.6 (tiles' flops 848.5)
   * - Func setup SS after the setup repair
     - -120.3 ps
     - -138.2 ps (its first repair taken back)
   * - Func setup SS after hold repair, worst group
     - -120.4 ps (loop)
     - -147.7 ps (credit counters); loop -101.0, tile control -141.0
   * - Func hold FF after hold repair
     - -51.1 ps
     - -37.9 ps at SI pins, -24.5 ps elsewhere; flit inputs +4.9 ps
   * - Shift hold FF after hold repair (rst_n release aside)
     - -73.1 ps
     - -37.9 ps (SI pins); flit inputs -2.9 ps
   * - Hold buffers (cap 5%), port load delays
     - 3,228, none
     - 3,207, 543 (1,163 loads left for want of setup)
   * - Port registers about the mean, SS / FF
     - 18.9/23.8, 37.6/12.5 ps
     - 16.2/11.3, 34.8/14.8 ps
   * - Phase spreads 0 to 3, SS
     - 43.8 / 3.9 / 2.7 / 3.9 ps
     - 34.0 / 1.8 / 1.3 / 1.8 ps
   * - Phase spreads 0 to 3, FF
     - 50.0 / 10.7 / 10.2 / 10.7 ps
     - 54.4 / 10.5 / 9.9 / 10.5 ps
   * - Clock pins over 60 ps at TT
     - 628 of 3,993, worst 127.3 ps
     - 625 of 3,993, worst 230.2 ps
   * - Overflow of the first global route after the trees
     - 17,056 tracks
     - 6,394 tracks
   * - Setup at SS on the global routes
     - -419.3 ps
     - -376.0 ps
   * - After the flow's electrical repair on the global routes
     - -1,154.3 ps, 10,014 buffers
     - -720.1 ps, 9,011 buffers

Not done: the clock-pin slew at TT (leaf buffers far from their
registers), setup after the trees, hold at the SI pins and the request
banks, and the overflow after the trees, which still rules out detailed
routing.

Clock trees and global route of the fifth placement
===================================================

Commit 9da2857, ``make core-grt`` (the committed tree stage and the global
route with its slew repair), four threads, on the fifth placement
(``core-place-5.rst``). The flow's tree step took 4 min 42 s (our two
sessions come after it) and its global route step 4 min 17 s. Nothing was
routed in detail: the global route overflows far.

Figures
-------

Setup at SS and the worst path from the core's reset synchroniser were
read in a session of our own with the slow corner alone, the functional
constraints read as after the tree (``::clock_tree_built`` set, so that the
port budgets count from the propagated clocks) and propagated clocks (the
scripts under ``build/xbar_core/diag``, not committed). It gives the flow's
own figure after its post-tree repair, -331.6 ps. A first reading of these
databases with the constraints read before the clocks were propagated gave
other port figures (-724.1, -795.8 and -835.3 ps where this table has
-331.6, -440.2 and -1,062.8 ps); a commit message of 7358235 quotes the
-835.3 ps of that reading, which this table corrects.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Database
     - Setup WNS, SS
     - From ``u_rst_sync``
     - Hold, FF
   * - Placed, ideal clocks
     - -21.5 ps
     - +39.4 ps
     - +6.0 ps
   * - After the tree and the flow's repair (``4_1_cts``)
     - -331.6 ps
     - -239.7 ps
     - 
   * - Then the functional hold session (FF, 3,358 hold buffers, cap 5%)
     - -440.2 ps
     - -241.2 ps
     - -88.1 ps
   * - Then the test-mode session (``4_cts``; 1,412 and 1,446 hold buffers
       at the 2% cap, 364 slew buffers)
     - -2,468.2 ps
     - -2,468.2 ps
     - 
   * - Trial: a functional setup repair at SS after that (not committed)
     - -962.5 ps
     - -909.7 ps
     - not read

The tree builder reports clk latency 428.9 to 828.4 ps, the registers of
clk 282.3 ps apart by its timer, test_clk 780.5 ps, the phases 111.7 to
126.4 ps. Global route: 159,867 tracks of overflow (20.5k at placement),
tightest 425% at (428.6, 88.9) um by the inner east channel's north end,
horizontal layers M2, M4 and M6 each about 40k to 54k; the slew repair on
the global routes added 13,680 buffers and the estimate at global routes
read -3,533.8 ps before it and -3,885.8 ps after.

Causes found
------------

* The test-mode session's repairs see neither the functional mode nor the
  slow corner. After it, the synchronous reset's tree from
  ``u_rst_sync.rst_n_sync`` runs 3.2 mm through 27 buffers, weak ones
  among them (``load_slew*`` and ``max_length*`` of its slew repair), and
  misses by 2.47 ns; the same path had 39 ps in hand when placed.
* The hold buffers of both sessions lengthen the loop: after the trial
  setup repair the worst loop path runs 2,164 um of wire (805 um placed),
  800 ps of it in buffers.
* The test-mode hold buffers sit on the flit inputs, whose shift-mode
  hold misses by up to 163 ps: after the committed session
  ``in_flit[5901]`` reaches ``u_tile4`` through 1,059 um of wire for
  11.9 um between its ends, 1,030 ps of it in buffers, and misses
  functional setup by 1,062.8 ps.
* The overflow grows from 20.5k to 160k tracks between placement and the
  global route, with some 6,200 hold buffers and the slew repair's
  13,680. Not measured: how much the long nets' layer range adds to it,
  which the buffers put on such a net take over, so that its short stubs
  also keep off M2 and M3.

Trials on the same tree
-----------------------

Each trial reran one or both of our sessions on the flow's ``4_1_cts``
database, with the same measurement as above:

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Trial
     - Setup WNS, SS
     - From ``u_rst_sync``
   * - Test-mode session in steps: after shift hold / after the capture
       slew repair / after capture hold
     - -663.1 / -1,348.8 / -2,468.2 ps
     - -551.1 / -1,348.7 / -2,468.2 ps
   * - Test-mode session with every cell that it finds kept (it may add
       cells, not resize or remove them)
     - -1,062.8 ps (from ``in_flit[5901]``)
     - -736.7 ps
   * - The same, after a functional hold session that also kept its cells
     - -1,773.7 ps
     - -578.8 ps
   * - Functional hold session with both corners loaded, each library on
       its own corner
     - -331.1 ps, hold -141.8 ps at FF (8 hold buffers)
     - not read

A further trial that also kept the nets of the reset's buffer tree (320
nets) in the test-mode session gave -2,443.2 ps (-1,603.1 ps from
``u_rst_sync``), with 1,860 slew buffers in capture mode; another that kept
the 32,768 nets of the flit ports and the tiles' flit pins instead gave
-1,463.4 ps, all of it on the reset's tree, with the same 2% of hold
buffers spent elsewhere. Neither was taken.

Keeping the cells in the test-mode session left its hold repair where it
was (shift -162.8 ps and capture -162.8 ps at the cap, against -162.9 and
-161.9), and capture mode had 228 slew misses at SS against 681. In shift
mode no path from ``u_rst_sync`` missed hold before the session, so the
slowing of the reset's tree served other ends. The two-corner hold session
added only 8 buffers and left hold at -141.8 ps; not checked is whether the
ends that miss hold at FF lack setup at SS as well, which the repair would
not trade away.

The committed flow
------------------

The test-mode session now keeps the cells that it finds (commit 7358235).
``make core-grt`` on the same placement then gave:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Before
     - Cells kept
   * - Setup WNS at SS after the tree stage (``4_cts``)
     - -2,468.2 ps
     - -1,062.8 ps, a flit input's path through test-mode hold buffers
   * - From ``u_rst_sync``
     - -2,468.2 ps
     - -736.7 ps
   * - Functional hold at FF (our session's report)
     - -88.1 ps
     - -88.1 ps
   * - Shift and capture hold at FF, after their 2% of buffers
     - -162.9 and -161.9 ps
     - -162.8 and -162.8 ps
   * - Global-route overflow
     - 159,867 tracks
     - 85,856 tracks (tightest 254% at (400.1, 54.7) um)
   * - Setup at SS on the global routes, before and after the slew repair
     - -3,533.8 and -3,885.8 ps
     - -1,353.4 and -1,629.5 ps (12,402 buffers)

What is still open from the list above: the reset's tree (-736.7 ps), the
flit inputs behind the test-mode hold buffers (-1,062.8 ps), the loop after
the hold buffers, and an overflow that no detailed route would clear. They
are the next work on the top's tree: hold repair that sees setup at SS, and
test-mode hold on the flit inputs and near the reset's tree that does not
cost their functional setup.

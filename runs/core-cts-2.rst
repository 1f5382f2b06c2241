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
read in a session of our own with the slow corner alone and propagated
clocks (the scripts under ``build/xbar_core/diag``, not committed); the flow's
own report after its post-tree repair read -331.6 ps for the same stage.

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
     - -724.1 ps
     - -239.7 ps
     - 
   * - Then the functional hold session (FF, 3,358 hold buffers, cap 5%)
     - -795.8 ps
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
* The tiles' clock pins, delayed to centre the flit inputs' hold, put the
  tiles' outputs 598 ps behind the output ports' budget (``out_flit`` from
  ``u_tile3``, -984.1 ps in the trial).
* The overflow grows from 20.5k to 160k tracks between placement and the
  global route, with some 6,200 hold buffers and the slew repair's
  13,680. Not measured: how much the long nets' layer range adds to it,
  which the buffers put on such a net take over, so that its short stubs
  also keep off M2 and M3.

None of these was mended in this commit. They are the next work on the
top's tree: hold repair that sees setup at SS, no shift-mode hold on the
reset's static paths, and a tile clock placement that leaves the tiles'
outputs their budget.

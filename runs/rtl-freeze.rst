RTL freeze
==========

The RTL is frozen at commit 8666677, the last change that the first full
pass called for (the schedulers' one-hot last match, ``core-place-4.rst``).
After the freeze an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - Tile cell area at synthesis
     - 2,792.6 um2 (17,245 cells, 4,448 flops)
     - ``make tile-synth``, commit 83e4310
   * - Tile cell area routed
     - 3,831.9 um2
     - ``tile-signoff-3.rst``, commit 83e4310
   * - Area at 50% tile utilisation
     - 5,585.2 um2
     - synthesized area / 0.5
   * - Tile outline
     - 74.304 x 79.92 um (5,938.4 um2, 296 rows; core 5,609.9 um2)
     - ``tile-signoff-3.rst``
   * - Die
     - 640.548 x 103.68 um (66,412 um2, 6.18:1)
     - floorplan of ``make core-floorplan``, commit af37678
   * - Top synthesized
     - 34,455 cells, 3,934 flops, 4,185.5 um2
     - ``make core-synth``, commit a1e4ce6

The outline is the synthesized area at 50% rounded up to whole rows and to
the track grid of the vertical layers, 296 rows tall so that the strip is
about 6:1. The top is not signed off at the freeze: its allocation loop
misses 1.0 GHz (``core-place-4.rst``) and its items stand in
``signoff/pending``.

Changes after the freeze
------------------------

* b3136b8, reason: the allocation loop's miss at placement
  (``core-place-4.rst``, -162.4 ps) and the grant enable's buffer tree at
  the head of the worst path of the next placement. The schedulers apply
  their last match to their pointers and weighted round robin one cycle
  late, from registers, and each scheduler has its own copy of the grant
  enable. Behaviour at the ports is unchanged: the scheduler is
  proved equal to its one-cycle form from a reset (``make sched-equiv``),
  and the bench against the model, coverage and mutants are as before. The top then has 36,159 cells, 3,965 flops
  and 4,365.5 um2 at synthesis (``make core-synth``); the tile, its outline
  and the die do not change (``core-place-5.rst``).

* 3476843, reason: the tree stage of the fifth placement
  (``core-cts-2.rst``), where the one reset net from ``u_rst_sync`` to 3,965
  flops cost -736.7 ps, and design review CR-2. Twenty registered copies of
  the core reset, one stage to every core flop, and the ``scan_en``
  retiming flops at the top level, clocked from their phase group's clock
  mux and cleared by the core reset. The core leaves reset one edge later
  (by the fourth rising edge of ``clk``), and the first four edges of
  every phase after a release are capture edges; the specification, the
  reference model and the bench say so, the function check passes with the
  same throughput (628 flits per output per kcycle) and every mutant caught,
  the synthesized netlist is proved equal to the RTL (``make
  core-equiv-synth``), and ``make sched-equiv`` still passes. The top then
  has 34,232 cells, 3,985 flops and 4,256.4 um2 at synthesis; the tile does
  not change.

* 508aa97, reason: four defects seen at the ports and in the structure,
  each with a bench case that fails on db39298. The VC of a match is
  chosen by a served bit per VC instead of one pointer per input, which
  starved a VC behind another of its input; the shift-clock generator's
  four phase flops clear to all low, so a reset in test mode no longer
  raises phases 2 and 3; the credit counts are held plus one in seven bits
  (-1 to 126, the range that the credit bound allows); ``presetn`` reaches
  ``clk`` through a plain two-flop synchroniser. The function check passes
  (627 flits per output per kcycle, coverage 100%, 29 of 30 mutants
  caught). The top then has 33,615 cells, 4,019 flops and 4,184.1 um2 at
  synthesis, and its chains 398 to 399 flops; the tile does not change.
  Its route is not clean (``core-route-8.rst``).

* 64de1ab, reason: the route of 508aa97 (``core-route-8.rst``), whose
  markers lay where the APB read logic gathered all 64 credit counts at
  the APB region's east edge. The read data selects the count and skid
  state of each half apart and joins the two after, so that each half's
  selection stands beside that half's counters. Behaviour at the ports is
  unchanged; the function check passes as before (17 of 17 bench items,
  coverage 100%, 29 of 30 mutants caught). With the top's synthesis
  pricing SLVT at 0.12 (c1b22cc), the top has 33,767 cells, 4,019 flops
  and 4,196.5 um2 at synthesis, 17.9% of its cells SLVT; the tile does
  not change.

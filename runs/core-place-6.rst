Sixth top placement: accepts in the middle (not taken)
======================================================

A trial of the loop's placement on commit cf7a450, with a variant of
``flow/core/regions.tcl`` that was not committed; ``make core-place``, four
threads. It was judged at placement and dropped.

Cause it went after
-------------------

On the fifth placement the allocation loop's worst path (-21.5 ps) ran from
a request register in the north channel to the scheduler of output 12 in
the south channel, up to an accept in the north-east of the loop region and
back south to the scheduler: 803 um of wire and 396 ps of its 967 ps in
buffers. The accepts had gone to the east end of the region, beside the
request trackers whose VC heads they read, and the schedulers west of the
centre, so every offer and every accept crossed most of the region.

Change tried
------------

The accept side of the loop (the logic in front of the accept registers and
of ``match_valid`` and ``last_class`` that the schedulers' other registers
do not need: the accept picks, the OR of the accepts and the VC choice) was
given a region of its own in the centre channel and the stretch of the north
and south channels beside it, with the schedulers in the rest of the H:

::

  Accept region: 11218 cells, 1239.2 um2, in 1823.9 um2 (68%): the centre channel and x 302.02 to 350.03 um of the north and south channels
  Loop region: 22956 cells, 3151.4 um2, in 4634.5 um2 (68%): the inner vertical channels and x 228.53 to 423.52 um of the north and south channels, less the accept region

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Fifth placement
     - This trial
   * - WNS at SS, ideal clocks, after repair
     - -21.5 ps
     - -699.6 ps
   * - TNS
     - -0.16 ns
     - -183.0 ns
   * - Global-route overflow of the placed cells
     - 20.5k tracks
     - 173.8k tracks

The repair was taken back twice (the router's RSZ-9930: timed in full, it
ended worse than it began, at -1,470 and -1,391 ps), so the figures are
those of the placement with only its electrical repair. The worst path now
ran from ``u_credit_north.credit_stop[4]`` at the west end of the region
through a scheduler to the VC pointer of input 12's accept, through a chain
of ten slew buffers of 60 to 120 ps each along the north channel and down
the inner east channel. Every offer and its class fan out to the VC choice
of all sixteen accepts, so with the accepts packed in the middle the
all-to-all wiring met in one place, and the overflow grew eightfold.

Not taken. The loop stays in one region, as in the fifth placement.

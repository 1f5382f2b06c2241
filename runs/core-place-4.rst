Fourth top placement
====================

Commit af37678, ``make core-place`` (the placement inside the run of ``make
core-final``), four threads. This is the fourth well-founded attempt at the
allocation loop within 12 um channels. It is the best so far and still
misses the bound of -50 ps then set for placement.

Changes and their reasons
-------------------------

* Tile routing layers (83e4310): the tile used only 9% of its M6 tracks, so
  its signals now route on M2 to M5 and M6 holds only its straps. The
  abstract takes the whole-layer obstruction off M6, and the top runs its
  east-west wires over the tiles between the straps. Before, every
  horizontal top wire had to use the two long channels.
* Scheduler (8666677): the last match is kept as one-hot registers and is
  masked from the arbiters' picks instead of their requests, so the
  arbiters start from registers alone. Behaviour is unchanged (the bench
  passes against the model). The top has 3,934 flops, ten chains of 392.
* Synthesis (a1e4ce6): synthesis estimated the loop met with 2 ps to spare
  and built it for area, while placement showed about 300 ps of buffered
  wire. A synthesis-only setup allowance of 300 ps on ``clk`` at high
  effort gives 34,455 cells, 4,185.5 um2 and 20.8% SLVT.
* Clock muxes (af37678): fixed in the south channel where their clocks are
  used, for the clock tree (see the clock-tree record below). The loop
  paths lost the detour through the muxes' old spot at x = 196 um.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - core-place-3
     - core-place-4
   * - Setup WNS, SS, ideal clocks
     - -224.1 ps
     - -162.4 ps
   * - Setup TNS
     - -62.3 ns
     - -43.8 ns
   * - Hold WNS, FF
     - +9.2 ps
     - +6.9 ps
   * - Global-route overflow of the placed cells
     - 194k tracks
     - 20.4k tracks
   * - Synthesized cells, area
     - 34,235, 4,074 um2
     - 34,455, 4,185.5 um2

Intermediate runs of the same iteration, each judged at placement: the M6
change alone with the old synthesis gave -293 ps and 12.9k tracks (the
repair's result moves by about 50 ps between runs that differ little), the
synthesis allowance then -269.6 ps and 19.8k tracks, and the clock muxes'
new spot -162.4 ps. A loop region of the centre channel alone, with the
credit, flit-control and bank logic around it, gave -706.5 ps and 221k
tracks and was rejected: the allocator with its start registers is
3,068 um2, so its region spans the same width and the control logic was
squeezed into the inner channels.

Cause of the remaining miss
---------------------------

The worst path of the third intermediate run runs from a scheduler's
``last_class`` register through its arbiter (about 14 levels, 380 ps), to
an acceptor in the north channel and the inner east channel, back to a
scheduler's WRR count in the inner west channel: about 750 ps of logic and
400 ps of wire over 170 um east-west and two crossings of the strip. The
allocator alone is about 2,030 um2 (68.4 um2 for each scheduler and 58.7
for each acceptor, synthesized alone), so the loop cannot sit closer than
the three vertical channels allow. Closing it needs fewer levels in the
scheduler's arbiter (a registered thermometer pointer, about 770 more
flops and two more top chains) or a change of the allocation protocol,
which the specification fixes to one cycle.

The floorplan check (``scripts/check_floorplan.py --level core``) passes 13
of 13 on this placement: channels 11.52 to 11.88 um, 6.18:1, every pin on
its tile's stretch, ten chains of 392, and 27.0% SLVT after repair (16,369 of
60,591 cells, limit 28%).

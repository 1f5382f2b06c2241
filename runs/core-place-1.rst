First top placement
===================

Commit 4517939, ``make core-place`` with the tile's placed abstract and a
placeholder timing view of the tile. The top synthesized to 31,186 cells,
2,590 flops and 3,670 um2 with the tiles as black boxes, against the plan's
15,000 cells.

Floorplan
---------

The die came to 575.586 x 110.16 um (5.23:1) with the west channel at 11.52
um, the centre at 11.952 and north and south at 11.88. At each end of the
centre channel there are 767 tracks (332 on M3, 249 on M5, 186 on M7), and
the allocator there would need about 762 wires (512 request bits, 64 stop and
low bits, 8 waiting bits, 24 grant, 56 match, 96 weight and 2 other wires), so
the allocator was placed with the rest of the control. Ports 0 to 7 went into
a fence in the north channel from x 166 to 421 um, ports 8 to 15 into one in
the south channel.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 40

   * - Figure
     - Value
   * - Setup WNS, SS, after placement repair
     - -298 ps
   * - Setup TNS
     - -121 ns, 537 endpoints
   * - Hold WNS, FF, ideal clocks
     - +1.6 ps
   * - Global route overflow
     - 326k tracks, 33.7% of the die over capacity
   * - Cell utilisation inside the control fences
     - about 85%

The worst path ran from a north scheduler's match register through its
arbiter to a south acceptor's VC pointer, with five wire segments of 75 to
120 ps each. The logic was spread along the 255 um fences. The overflow came
from wires running along the long channels at the centre, 694 to 906 of them
against about 650 horizontal tracks in an 11.3 um channel, with M6 at 97%.

Channel study
-------------

To see how much of the miss came from the channel width, the same netlist was
placed with a wider centre channel in scratch runs. The 12 um limit of the
requirements stands, so these runs only measure the cause.

.. list-table::
   :header-rows: 1
   :widths: 20 25 15 30

   * - Centre channel
     - Die (um)
     - WNS (ps)
     - Overflow
   * - 12 um
     - 575.6 x 110.2
     - -298
     - 326k tracks, 34%
   * - 30 um
     - 593.5 x 110.2
     - -119
     - 57k tracks, 11%
   * - 48 um
     - 611.3 x 110.2
     - +61
     - 455 tracks, 0.8%

Unchecked: the clock tree, shift and capture timing, detailed routing, the
top's scan stitch, and timing against the tile's real Liberty views.

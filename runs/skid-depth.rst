Skid depth from the first tile synthesis
========================================

The plan sets ``SKID_DEPTH`` within 1 to 2 from the first cell count, to come
nearest 28,000 placed instances per tile. We synthesized the tile at both
depths (SS, RVT with LVT and SLVT allowed, registers kept) and placed both
with the same floorplan scripts (commit 399057b, ``make tile-place``).

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 14 18 18

   * - Depth
     - Cells
     - Flops
     - Area (um2)
     - Placed instances
     - Die (um)
   * - 1
     - 16,140
     - 3,392
     - 2,432.6
     - 21,124
     - 60.048 x 86.4
   * - 2
     - 17,245
     - 4,448
     - 2,792.6
     - 22,315
     - 68.688 x 86.4

The placed counts include 938 taps and end caps and about 2,200 port
buffers, but not the clock tree and hold buffers. Both depths stay below
28,000, and depth 2 is nearer, so the package sets 2 (commit 0f12281). At
depth 2 the twelve chains hold 370 or 371 flops each, within the 400 limit.

The first placed tile, at depth 1, met setup at SS by 349.7 ps with ideal
clocks. The worst path was an output register to its pin through 39 um of
wire, and the worst register-to-register path (select, buffer, selector,
output register) took 528 ps. Hold was +0.4 ps at the scan input, before any
hold repair. No slew, capacitance or fanout limit was broken, and SLVT was
0%.

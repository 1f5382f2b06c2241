Second top placement
====================

Commit da3fe94, ``make core-place``, with the RTL of the first run (request
bits decoded inside the allocation cycle), the tile's real abstract and its
slow and fast views.

Diagnosis of the first run
--------------------------

* The loop, taken as the fan-in cone of the allocator's registers with the
  registers it reads, is 25,111 cells and 2,889 um2 at synthesis, with 34,425
  nets and 420k um of wire; 360 of its nets were over 100 um.
* The centre channel held only 1,125 of the loop's cells, and about 970 um2
  of logic outside the loop sat inside the fences.
* The overflow was horizontal, in the loop's stretches of the long channels
  (about 117k gcell tracks), while M3, M5 and M7 stayed at 31 to 60%.
* The flow's repair after placement ran without the platform's barred cells
  and then gave back its own repair. Exclusive regions also kept repair
  buffers out of the loop.

Fixes put into one run
----------------------

* One inclusive region for the loop over the centre channel and x 209.8 to
  377.2 um of both long channels, sized for 68% density, with the credit and
  flit-control halves west of it and the APB registers further west.
* Credit and output pins at the west end of the control-pin row, and the
  west-edge port buffers fixed at their pins.
* Global-route derates of 0.30 on M2, 0.20 on M3 and 0.10 on M4 to M7.
* Repair in a session of our own, with the barred cells.
* The top stitched after global placement, with a chain offset in the
  shared stitch script.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 25 25

   * - Figure
     - First run
     - Second run
   * - Setup WNS, SS, ideal clocks
     - -298 ps
     - -233.5 ps
   * - Setup TNS
     - -121 ns
     - -101.2 ns
   * - Failing endpoints
     - 537
     - 613 (507 loop, 45 tile commands, 42 tile scan inputs, 15 credit, 4 APB)
   * - Worst loop path before repair
     - -1,869 ps
     - -631 ps
   * - Global-route overflow
     - 326k tracks
     - 312k tracks
   * - Utilisation of the loop region
     - about 85%
     - 80% in the long channels, 81% in the centre channel

The first run used a placeholder tile view and stock derates, so the two
columns are not strictly comparable. The worst path of the second run went
from ``u_tracker_north`` through the centre channel twice to an output's
weighted round robin: 631 ps in 23 gates and 475 ps in buffers and wire over
387 um, between points 195 um apart. The loop's horizontal demand in the
long channels is about 1.5 times their capacity.

Next
----

The third attempt takes the decode and one strip crossing out of the loop by
registering the request bits beside their schedulers, adds two vertical
channels of at most 12 um beside ``u_tile3`` and ``u_tile4`` for the loop's
vertical wiring, and uses a tile of 296 rows so that the strip comes to
about 6:1 and each crossing is shorter.

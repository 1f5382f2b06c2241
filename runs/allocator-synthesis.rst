Allocator size and depth at synthesis
=====================================

Before the top was placed we synthesized the allocator with both tracker
halves at SS (RVT and SLVT, 1,000 ps clock, 30 ps uncertainty, no OCV), at
``SKID_DEPTH`` 1.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Block
     - Cells
     - Area (um2)
   * - Allocator and both trackers
     - 27,941
     - 2,378
   * - Allocator alone
     - 23,405
     - 1,901
   * - Allocator alone, 2 ns clock
     - 
     - 1,832

The synthesis tool's estimate with its wire model met the clock with 2 ps to
spare, and the netlist without wires missed by 110 ps before fanout repair.
The worst path had 20 cells: head register, decode, arbiter, class choice,
accept, VC mux and the VC pointer. 54% of the allocator's cells were SLVT.

The area stays near 1,800 um2 even at half the clock, so it is the logic
itself: 64 class arbiters, and about 450 cells of VC choice per input. The
plan's 600 um2 was too low by a factor of three, which is why the allocator
was moved out of the centre channel (see the core placement record).

Registering the 1,024 request bits beside the 448 bits of VC heads would have
put the top at about 3,500 flops, above what eight chains of 400 can hold. The
tracker therefore registers the VC heads only, and the request bits are
decoded at the start of the allocation cycle.

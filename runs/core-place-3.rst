Third top placement
===================

Commit 3b0fd5b, ``make core-place`` (run 16, which repeats run 15's DEF bit
for bit at four threads), with the request banks beside their schedulers,
the 296-row tile and its views of 06:24, and two vertical channels beside
``u_tile3`` and ``u_tile4``. This is the third well-founded attempt at the
allocation loop within 12 um channels, and it still misses.

Changes and their reasons
-------------------------

* RTL: the 1,024 request bits are registered per output half beside the
  schedulers, which takes the decode and one strip crossing out of the loop
  (design review R3-1). The top now has 3,614 flops in ten chains of 360.
* Tile: 296 rows, 74.304 x 79.92 um, for a 6:1 strip and shorter crossings.
* Floorplan: two 11.52 um channels beside ``u_tile3`` and ``u_tile4`` beside
  the centre channel, because the loop's vertical wiring had only the
  centre channel's tracks. The loop region is H-shaped over the three
  vertical channels and the long channels between them, with the credit
  and flit-control halves and the banks' decode inside it (left free, the
  decode drifted 40 um west and the bank paths missed by 471 ps).
* Port buffers: ``req_*`` and ``credit_return`` get BUFx4, because a BUFx2
  gave about 200 ps of slew across the strip.
* Repair without remapping, which had been given back in full each time,
  and with ``set_opt_config -area_per_period 10``, because the default
  price of area took back every buffering step.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 25 25

   * - Figure
     - Second run
     - Third run
   * - Setup WNS, SS, ideal clocks
     - -233.5 ps
     - -224.1 ps
   * - Setup TNS
     - -101.2 ns
     - -62.3 ns
   * - Failing endpoints
     - 613
     - 469 (439 loop, 8 banks, 6 tile scan inputs, 5 credit, 5 APB, 4 tile
       commands, 2 other)
   * - Hold WNS, FF
     - 
     - +9.2 ps
   * - Global-route overflow
     - 312k tracks
     - 194k tracks, horizontal, about 2k vertical
   * - Die, aspect
     - 575.6 x 110.2 um, 5.23:1
     - 640.548 x 103.68 um, 6.18:1
   * - SLVT share
     - 
     - 17.6%

Early sign-off of the placed DEF passes every item it judges (lock, taps,
sdc, constrained, exceptions), and the floorplan check passes 13 of 13. The
placed netlist, with its ten stitched chains (3,600 scan flops), port
buffers and repair, is proved equal to the RTL with the tiles as black boxes
and ``scan_en`` held low (``make core-equiv``, 5 s). The four-state reset
simulation also passes on the placed top with the routed tile netlists: no
control output is unknown for 500 cycles from the third ``clk`` edge after
``rst_n`` rises (``make core-reset-x RESET_X_CORE_NETLIST=build/equiv/
xbar_core_placed.v RESET_X_TILE_NETLIST=build/xbar_tile/final/
xbar_tile.v``).

Cause
-----

The tiles block M1 to M6 and M7 runs north and south, so no horizontal
track crosses a tile. Every horizontal wire of the loop between the three
vertical channels runs in the two long channels, and at the worst spot
3,550 of 4,541 nets are the loop's own. The new channels cleared the
vertical demand but not the horizontal one. The worst path runs from an
output's match register in the inner west channel through acceptor logic in
the centre and inner east channels to another output's WRR count in the
south channel: 751 ps in 28 gates and 378 ps in 8 buffer stages over about
727 um. About 750 ps of loop logic at SS leaves about 100 ps for wire, so the
loop needs fewer levels or a shorter spread.

Two trials in the same iteration were rejected on their figures: loop halves
split north and south (-1,416 ps before repair, cells piled at the cut), and
a loop density of 0.55 (-312 ps, 192k overflow). A price of area of 20 gave
-284 ps. The figures moved by up to 77 ps between two tile views that differed
by 1 ps, so we read them with about 50 ps of margin.

Shift and capture timed on the same placed top with ideal clocks (``make
core-place-modes``) show no setup or hold violation: the worst setup slack
is +214 ps on the ``presetn`` bound into its ``clk`` synchroniser, and hold
+9.2 ps at FF. Without clock trees this says nothing of the phase trees'
insertion delays (design review R3-9).

Not run: the clock tree, detailed route, shift and capture timing with
propagated clocks, and any whole sign-off of the top.

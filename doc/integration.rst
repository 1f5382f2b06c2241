Integration notes
=================

These notes are for the chip team that places two switch cores between
their port-block rows. The ports, protocol and registers are defined in the
interface specification.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - View
     - Made by
     - Where
   * - Tile abstract and pin order
     - ``make tile-views``
     - ``build/xbar_tile/views/xbar_tile.lef``, ``xbar_tile_pins.txt``
   * - Tile timing views, SS and FF
     - ``make tile-views``
     - ``build/xbar_tile/views/xbar_tile_slow.lib``, ``xbar_tile_fast.lib``
   * - Tile GDS, DEF, netlist
     - ``make tile-final``
     - ``build/xbar_tile/final/``
   * - Tile scan chains
     - ``make tile-place``
     - ``build/xbar_tile/scan_chains.json``
   * - Tile IR maps at full load
     - ``scripts/ir_map.py`` on the sign-off's ir tables
     - ``doc/images/xbar_tile_ir_vdd.png``, ``xbar_tile_ir_vss.png``
   * - Tile IR maps in a shift window
     - ``make tile-shift-ir``
     - ``doc/images/xbar_tile_shift_ir_*.png``
   * - Top database, GDS with the tiles merged, DEF, netlist
     - ``make core-final``
     - ``build/xbar_core/final/``; routed with 246,777 router markers, not
       a layout to hand over (``runs/core-route-1.rst``)
   * - Top scan chains and shift clocks
     - ``make core-place``; the shift constraints
     - ``build/xbar_core/scan_chains.json``,
       ``constraints/xbar_core_shift.sdc``; checked by ``make
       core-scan-shift`` on the final netlists
   * - Top SPEF, Liberty, LEF
     - not built: extraction refuses the top's shorts
     - 

The tile's Liberty views were each written in a session with one corner
loaded, from the functional constraints without driving cells, so the fast
view carries the fast clock-to-output.

Placement at the chip level
---------------------------

* The core is a strip of 640.548 x 103.68 um. Ports 0 to 7 abut its north edge
  and ports 8 to 15 its south edge. Bits ``64*k`` to ``64*k+63`` of every flit
  pin lie on tile ``k``'s stretch of the edge, at the x of the tile pin they
  feed, so the port blocks should put their flit registers in the same order.
* Control pins (VC heads, grants, credits, ``out_valid``, ``out_class``) of
  ports 0 to 7 lie on the north edge near the centre, and those of ports 8 to
  15 on the south edge. Clocks, resets, APB, scan and ``test_mode`` enter on
  the west edge.
* Signals use M1 to M7. M8 and M9 carry power only, and the core's M9 straps
  take the bumps at a 50 um pitch.

Clocks and resets
-----------------

* ``clk`` (1.0 GHz), ``pclk`` (100 MHz) and ``test_clk`` (400 MHz) are
  asynchronous to one another. Nothing outside needs to balance them.
* ``rst_n`` must also reset the port rows' flit side (VC queues, output
  buffers and credit state), so that both sides drop the flits in flight
  together and the counts start equal to the free buffer space.
* The minimum reset lengths are in the interface specification. Both need
  their clocks running.

Test
----

* In test mode (``test_mode`` = 1) the four shift phases replace the
  functional clocks. Phase 0 clocks the top and ``u_tile0``/``u_tile1``, each
  later phase two more tiles, 2.5 ns apart.
* The tester must hold ``rst_n`` high through shift and capture, and release
  it as a synchronous input to ``test_clk``, because the first phase-0 edge
  is counted from that release.
* There are 106 chains: ``scan_in[12*k +: 12]`` and ``scan_out[12*k +: 12]``
  for ``u_tile<k>``, on the tile's phase, and ``scan_in[96 +: 10]`` for the
  top on phase 0. ``scan_en`` is timed against phase 0 only.

Port timing
-----------

Budgets outside the core, from the core's limits: flits 400 ps, VC heads and
grants 450 ps, credits 500 ps, APB 5 ns, scan 4 ns. Inputs are driven by a
``BUFx2`` and outputs see 5 fF (flits), 8 fF (grants) or 10 fF (APB, scan).

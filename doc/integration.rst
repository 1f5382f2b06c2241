Integration notes
=================

These notes are for the chip team that places two switch cores between
their port-block rows. The ports, protocol and registers are defined in the
interface specification.

Views
-----

``make views`` builds the final tile and top and copies their views to
``build/views``. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - View
     - Made by
     - Files, corners
   * - Tile abstract and pin order
     - ``make tile-views``
     - ``xbar_tile.lef`` (M6 open between its supply straps),
       ``xbar_tile_pins.txt``
   * - Tile timing views
     - ``make tile-views``
     - ``xbar_tile_slow.lib``, ``xbar_tile_typical.lib``,
       ``xbar_tile_fast.lib`` (SS, TT, FF)
   * - Tile GDS, netlist with scan, SPEF, SDC of each mode
     - ``make tile-final``
     - ``xbar_tile.gds``, ``xbar_tile.v``, ``xbar_tile.spef``,
       ``xbar_tile_{func,shift,capture}.sdc``
   * - Top database, GDS with the tiles merged, DEF, netlist, SPEF
     - ``make core-final``
     - ``xbar_core.odb``, ``xbar_core.gds``, ``xbar_core.def``,
       ``xbar_core.v``, ``xbar_core.spef``
   * - Top abstract and pin order
     - ``make core-views``
     - ``xbar_core.lef``, ``xbar_core_pins.txt``
   * - Top timing views
     - ``make core-views``
     - ``xbar_core_slow.lib``, ``xbar_core_fast.lib`` (SS, FF)
   * - Top SDC of each mode
     - committed
     - ``constraints/xbar_core_{func,shift,capture}.sdc``
   * - Scan chains and shift clocks
     - ``make views``
     - ``scan_chains.txt``: every chain's ports, partition, phase, length
       and flop order
   * - IR maps at full load and in the shift windows
     - ``make tile-ir-maps`` and ``make core-ir-maps`` (after each level's sign-off), ``make tile-shift-ir``, ``make core-shift-ir``
     - ``doc/images/xbar_*_ir_*.png``

Every timing view was written in a session with one corner loaded, from the
functional constraints without driving cells, so the fast view carries the
fast clock-to-output. The top's views come from the final layout of
7fa5859 (``runs/core-route-10.rst``), which routes without router markers
and passes the sign-off's routing, DRC, LVS and electrical checks, with
parasitics from the final report's extraction. Functional setup misses by
109.4 ps at SS and hold by up to 12.0 ps at FF (request ports to the
tracker's VC registers), so the top's Liberty carries the arcs of a
layout whose functional timing is not met; use it for floorplanning and
connection, not as signed-off timing. The views of release 1.0 (5449aec)
came from the route of 0d08036 with the ECO of 5dab6d9
(``runs/core-route-6.rst``).

Placement at the chip level
---------------------------

* The core is a strip of 640.548 x 103.68 um. Ports 0 to 7 abut its north edge
  and ports 8 to 15 its south edge. Bits ``64*k`` to ``64*k+63`` of every flit
  pin lie on tile ``k``'s stretch of the edge, at the x of the tile pin they
  feed, so the port blocks should put their flit registers in the same order.
* Control pins of ports 0 to 7 lie on the north edge and those of ports 8
  to 15 on the south edge, in two groups: VC heads and grants over the
  centre channel (x 320 to 332 um), credits, ``out_valid`` and
  ``out_class`` over the channel between ``u_tile2`` and ``u_tile3`` (x 239
  to 242 um). Clocks, resets, APB, scan and ``test_mode`` enter on the west
  edge.
* The north and south edges carry 8,496 pins each (the flits and the
  control pins of their ports), half on M3 and half on M5, the flits in the
  tile's pin order. The 300 pins of the west
  edge are on M4. ``xbar_core_pins.txt`` lists every pin with its edge,
  order, layer and centre.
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

Power
-----

* Bumps at a 50 um pitch cover the strip, VDD and VSS alternating, on 16 um
  pads over the M9 straps. The top's grid has M7 straps, which also join
  each tile's M6 power pins, a mesh on M8 and M9, and in the channels M1
  and M2 rails, M5 straps at 2.7 um and M6 straps near the channel edges.
* The drop limit of 3% at 1.25 times full load is shared as 0.6% inside a
  tile and 2.4% from the bumps to the tile pins, checked as 0.48% and
  1.92% at full load. The top's 1.92% is budgeted as 0.55% from a bump to
  M7 and 0.7% from M7 to the cells, with the rest in reserve
  (``doc/plan.rst``, Drop budget). The analysis takes the bumps as ideal
  sources, so the package and the chip's bump network are not in it.
* Each 2.5 ns shift window is held to the same shares, charged with its
  phase's switching.

Status
------

The tile is signed off. The top (7fa5859) is routed without router
markers and has no failing item in the sign-off's routing, DRC, LVS,
grid, placement, macro, electrical (slew, capacitance and fanout at every
corner), gate simulation, power and IR checks (full load VDD 0.928%, VSS
0.939% against 1.92%; shift windows at most 1.009% against 2.4%), and
meets shift and capture timing at every corner, but not functional
timing: setup misses by 109.4 ps at SS and hold by up to 12.0 ps at FF at
the tracker's VC registers (``runs/core-route-10.rst``). The final
netlist passes the test-mode gate simulation; the bench checks, on a top
with chains, what holds while the top's registers take scan data, and
resets before each capture. The top is not signed off.
``signoff/pending`` lists every open item with its figure, and the
README's table names the run behind each result.


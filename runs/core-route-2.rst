Second to fourth clock trees and routes of the top
==================================================

Runs ``core-route-2`` (commit 0073eff), ``core-route-3`` (b1a41f9) and
``core-route-4`` (7055fb6), each ``make core-final`` from the fourth
placement, which reproduced exactly (setup -162.42 ps, hold +6.89 ps at
placement), four threads. Copies of each final layout were kept in
``build/snap/``. Each run took about 15 minutes from the tree to the GDS.

What was found and changed
--------------------------

* Tree builds in a scratch session at the slow corner: with the libraries'
  slew aim the top's flops came at 747 to 875 ps and the tiles' clock pins
  at 386 to 501 ps; with a 60 ps aim 574 to 692 ps and 388 to 412 ps; a
  40 ps aim was worse (685 to 885 ps). The flow's tree now aims at 60 ps:
  the registers of ``clk`` lie 233 ps apart by the tree builder's timer,
  against 318 ps.
* The flit ports pass straight to the tiles and both their input and their
  output budgets count from the top flops' mean clock arrival with a
  minimum delay of 0, so each tile's flops must clock in a window of a few
  tens of ps around that mean. On ``core-route-1`` all 8,192 flit outputs
  missed hold (-43 to -142 ps at FF). ``flow/core/tile_clocks.tcl`` puts a
  chain of buffers at each tile's clock pin until its flit inputs' and
  outputs' hold agree within 5 ps.
* In the flow's two-corner session the tiles' fast arcs read as slow ones:
  ``core-route-2`` centred the tiles there (0 to 3 buffers each), and a
  fast-corner session of the same layout still showed every flit output
  missing hold by 86 to 117 ps. ``core-route-3`` places the tiles' clocks
  and repairs functional hold in a fast-corner session of its own: 3 to 6
  buffers a tile, inputs and outputs within 5 ps of each other.
* After the later repairs of ``core-route-3`` the tiles ``u_tile2`` to
  ``u_tile5`` clocked about 150 ps late again at FF (flit inputs -130 to
  -138 ps): the buffer of the tree that feeds ``u_clk_mux1`` had been moved
  by legalisation from the south channel to the north one, 140 um away.
  ``core-route-4`` locks every clock cell where the tree put it.
* ``test_mode``: ``repair_design -case_ports`` gave its net one long-wire
  buffer but kept all its loads along the strip (2.11 ns of slew at
  ``u_tile7`` in ``core-route-3``). ``core-route-4`` cuts it into one
  buffered segment per pair of tiles.
* The test-mode hold repair leaves ``rst_n`` alone (it had put 40 buffers,
  1.58 ns at SS, on it in ``core-route-1``).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - core-route-1
     - core-route-2
     - core-route-3
     - core-route-4
   * - Functional hold buffers after the tree (cap 5%)
     - 3,230, cap reached
     - 523
     - 3,240, cap reached
     - 3,244, cap reached
   * - Test-mode hold buffers (cap 2% per mode)
     - 2,744
     - 2,735
     - 2,752
     - 2,770
   * - Global-route overflow (total of the router's final report)
     - 39,332
     - 40,387
     - 50,190
     - 73,213
   * - Router markers after six passes
     - 246,777
     - 257,951
     - 308,491
     - 347,145
   * - Flat timing, func SS setup (own check, extracted)
     - -1,492.6 ps
     - not run
     - -1,904.7 ps
     - -1,995.6 ps
   * - Flat timing, func hold SS / FF
     - -391.2 / -339.4 ps
     - not run
     - -190.5 / -124.3 ps
     - -23.5 / -26.1 ps
   * - Flat timing, shift hold SS / FF
     - -348.9 / -298.8 ps
     - not run
     - -354.2 / -270.2 ps
     - -460.3 / -337.1 ps
   * - Phase 0 spread SS / FF (own check)
     - 368.9 / 301.2 ps
     - not run
     - 214.9 / 168.2 ps
     - 163.3 / 119.7 ps
   * - Phases 1 to 3 spread SS (own check)
     - 33.8 to 45.9 ps
     - not run
     - 110.1 to 125.8 ps
     - 107.3 to 128.2 ps
   * - Shift-window IR, worst (own check, limit 2.4%)
     - 1.398%
     - not run
     - 1.266%
     - 1.314%
   * - Sign-off slack, func SS setup / hold
     - -1.673 ns / -250 ps
     - not run
     - -1.943 ns / -288 ps (8,316 ends, flit inputs of u_tile2 to u_tile5)
     - -2.034 ns / -79.5 ps (8,354 ends)

Phases 1 to 3 spread more in ``core-route-3`` because the tiles' delay
chains put their flops 110 to 126 ps after the shift generator's retiming
flop of the same phase, which stands near the west edge.

``core-route-4`` is the layout that the committed flow builds. Its flit
hold was centred at FF; at SS the flit inputs of ``u_tile3`` still miss by
up to 79 ps, and at FF ``req_class`` into the tracker by 51 ps. Its
overflow grew with the hold buffers that the locked clock cells leave less
room for, and the router's markers with it, so its setup on the routed
wires is the worst of the four. Sign-off was run on it with ``--only
slack,electrical`` (``build/signoff_route4``): besides the figures above,
1,409 pins over the slew limit at SS, worst the SE pins of the request
banks (0.96 ns); ``test_mode`` is no longer among them.

What stays open from these runs: the channels' congestion, which grows
with every cell that repair adds, decides both setup and the router's
markers; the shift-mode hold (flit ports against single retiming flops of
phases 1 to 3, scan paths at the phase-0 tree's skew) still takes the 2%
cap in both test modes; and the phase trees of phases 1 to 3 now spread by
more than 100 ps at SS because the tiles' delay chains do not reach the
retiming flops.

On the final netlists of ``core-route-4``, ``make core-scan-shift`` passes
(106 chains of 370 to 392 flops, 45,860 bits compared, all 39,504 flops
known after the capture, 163 s) and ``make core-reset-x`` passes (outputs
low in reset, 500 cycles known from the third ``clk`` edge after
``rst_n``).

Constraint checks on ``core-route-3``
-------------------------------------

``signoff run signoff/xbar_core.toml -D final=build/snap/core-route-3
--only slack,electrical,clocks,sdc,exceptions,constrained`` with the
constraints of 18c254c (``rst_n`` timed from the ``test_clk`` pin in the
test modes, patience 6) took 96 minutes. sdc (34 of 35 items), exceptions
(3 of 4) and constrained (26 of 27) fail only on their pending rows, which
are removed: the audits that ran out of time in ``core-signoff-3.rst`` now
end. clocks passes 12 of 24 items:

.. code-block:: text

   slew/func/TT            256.85 ps (at most 60), 1,582 of 3,934 clock pins over
   port_skew/func/SS/clk   0.173 ns (at most 0.05), 582 of 1,637 port registers
   port_skew/shift/SS/test_clk  0.333 ns (at most 0.125), the test reset synchroniser


Seventh to ninth top placements: loop margin met
================================================

RTL 3476843 (reset pipeline, scan enable retiming at the top level), flow
59adc72 (clock root and structure), ``make core-place``, four threads. The
ninth placement is the one judged here; the seventh and eighth were the
same RTL with earlier states of the clock structure, not committed.

Changes and their reasons
-------------------------

* Reset pipeline (3476843). On the fifth placement the core reset ran from
  ``u_rst_sync`` to all 3,965 top flops as one net; its repair buffers
  crossed the loop region. Twenty registered copies, each with its group,
  now take the synchroniser's output (``runs/rtl-freeze.rst``).
* Clock root (59adc72). The four clock muxes, ``u_pclk_mux`` and the
  shift-clock generator are fixed together at the middle of the south
  channel, and the sites of the clock structure's buffers and delay chains
  are kept free from global placement.

The loop's own logic and the regions are those of the fifth placement.
Synthesis of the new RTL: 34,232 cells, 4,256.4 um2, 3,985 flops (36,159
cells and 4,365.5 um2 before); its worst slack at synthesis was -118.7 ps
against -95.5 ps for the old RTL run the same way, so the gain below is the
layout's, not the logic's.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Fifth
     - Seventh
     - Ninth
   * - WNS at SS, ideal clocks, after repair
     - -21.5 ps
     - +35.1 ps
     - +32.2 ps
   * - Allocation loop's worst path
     - -21.5 ps
     - +35.1 ps
     - +32.1 ps
   * - TNS
     - -0.16 ns
     - 0
     - 0
   * - Hold at FF
     - +6.0 ps
     - +8.7 ps
     - +8.0 ps
   * - Global-route overflow of the placed cells
     - 20.5k tracks
     - 10.0k tracks
     - 11.7k tracks
   * - Placed cells, SLVT share
     - 63,257, 21.6%
     - 60,369, 13.1%
     - 60,396, 14.4%

The loop leaves placement with +32.1 ps at SS with ideal clocks, scan flops,
OCV and uncertainty in, over the +30 ps that design review CR-1 asks. Its
worst path now runs from ``u_allocator.g_output[4].u_sched.last_class[2]``
through the scheduler's class choice to the accept of input 9 and its VC
choice into ``gnt_vc[1]``: 560 ps of logic and wire and 349 ps in buffers
over 285 um (803 um on the fifth placement)::

  Startpoint: u_allocator.g_output[4].u_sched.last_class[2]$_DFF_P_
  Endpoint: u_allocator.g_input[9].u_accept.gnt_vc[1]$_DFF_P_
       4   14.0   82.5   56.8  185.4 ^ _038741_/Y (AND3x2_ASAP7_75t_SL)
       5   17.5  102.6   60.2  245.7 ^ _038742_/Y (AO331x2_ASAP7_75t_SL)
       5    8.2   44.0   56.5  477.7 v load_slew27124/Y (BUFx2_ASAP7_75t_L)
       2   12.4   61.8   61.1  538.8 v load_slew27125/Y (BUFx2_ASAP7_75t_L)
                              908.7   data arrival time
                              940.8   data required time

The floorplan check passes 13 of 13 (ten chains of 395 to 396 flops,
14.4% SLVT). The boundary report (``make core-boundaries``) still finds 9 of
42 boundaries over 70% of their tracks, worst 121.1% at the south end of the
centre channel, east side, and 119.5% at the loop region's west edge in the
south channel; the congestion map is ``doc/images/xbar_core_placed_congestion.png``.

Not done: the routability gate (no overflow on the placed cells) is missed
by 11.7k tracks, and no placement was changed for it.

Fifth top placement
===================

Commits b3136b8 (RTL), e8ada57 (router hooks) and ff5078d (flow); ``make
core-place``, four threads. It gave the same figures as a trial repair of
the same placed cells before the flow was committed. It is the first
top placement within the bound of -50 ps at SS then set for placement.

Changes and their reasons
-------------------------

* Scheduler state (b3136b8). In the fourth placement the worst path ran
  from a scheduler's registers through its class choice to an acceptor and
  back through the accept to the scheduler's pointer and weight registers,
  where the accept still drove about 20 enables (``core-place-4.rst``).
  The scheduler now keeps its pointers and weighted round robin as they
  were before the previous cycle's match and applies that match at the
  start of the next cycle from its registers (``last_class``,
  ``match_input`` and an end-of-turn bit decided with the match's own
  weights). The accept reaches only ``match_valid`` and ``last_class``,
  through one gate. The moved pointer reaches the arbiter as a thermometer
  mask through one select (``xbar_rr_first``). The behaviour at the ports
  is unchanged: ``make sched-equiv`` proves the scheduler equal at its
  ports to the one-cycle form from a reset (commit 05044af), the bench
  passes against the model with the same figures, coverage is 100% of
  lines and branches, and the mutants give 86.7% and 95.0% in control with
  the same survivor as before.
* Grant enable (b3136b8). On the first placement with the change above
  (-72.0 ps) the worst path began with 215 ps of buffer tree on the one
  grant-enable register that the 64 class gates read. It is now registered
  once for each output; ``regions.tcl`` places the copies with the loop
  (ff5078d).
* Long nets (e8ada57, ff5078d). With the grant-enable copies the next
  placement missed by 118.3 ps, and the router's account of its worst path
  (``report_failing_paths``) gave 830 um of wire for 161 um between the
  ends, at 682 ps/mm against 329 ps/mm for the best wires, 332 ps of it in
  15 buffers on the lower layers; the scan inputs of ``u_tile7`` ran 627 um
  at 1,036 ps/mm. The repair now keeps the signal nets that span more than
  60 um (3,482 nets) to M4 to M7, where the tiles leave M6 and M7 free.
* Repair effort (e8ada57, ff5078d). At normal effort the repair judged the
  target out of reach after its first steps and took fewer; at high effort
  it runs more rounds and places cells again around its buffers.

Judged on the same placed cells before repair (the placement of ff5078d),
the repair gave:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Repair
     - WNS
     - TNS
   * - As in the fourth placement
     - -242.6 ps
     - -21.1 ns
   * - Long nets on M4 to M7, nets over 100 um
     - -103.0 ps
     - -3.7 ns
   * - Long nets on M4 to M7, nets over 60 um
     - -111.4 ps
     - -8.3 ns
   * - The same at high effort (the committed flow)
     - -21.5 ps
     - -0.16 ns

On the placement before it (the grant-enable copies with the APB registers)
the long nets alone gave -51.6 ps against -118.3 ps, and high effort alone
-120.2 ps: neither change alone closes the loop.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - core-place-4
     - core-place-5
   * - Setup WNS, SS, ideal clocks
     - -162.4 ps
     - -21.5 ps
   * - Setup TNS
     - -43.8 ns
     - -0.16 ns (12 ends)
   * - Hold WNS, FF
     - +6.9 ps
     - +6.0 ps
   * - Global-route overflow of the placed cells
     - 20.4k tracks
     - 20.5k tracks (total congestion 23,728; tightest 181% at (228.0, 11.4) um)
   * - Synthesized cells, flops, area
     - 34,455, 3,934, 4,185.5 um2
     - 36,159, 3,965, 4,365.5 um2
   * - Placed cells, SLVT share
     - 60,591, 27.0%
     - 63,257, 21.6%

The floorplan check (``scripts/check_floorplan.py --level core``) passes 13
of 13: channels 11.52 to 11.88 um, 6.18:1, every pin on its tile's stretch,
ten chains of 395 to 396 flops (0.3% apart), 21.6% SLVT.

Worst path of the allocation loop
---------------------------------

From a south request register through the scheduler of output 12 and an
acceptor back to that scheduler's ``last_class``; by the router's account
447 ps of logic in 19 gates, 320 ps in 15 buffers and 157 ps of wire over
805 um (``build/xbar_core/reports/setup_slow.rpt``)::

  Startpoint: u_requests_south.request[290]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_allocator.g_output[12].u_sched.last_class[3]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
  Path Group: clk
  Path Type: max
  Corner: slow
  Fanout    Cap   Slew  Delay   Time   Description
  -------------------------------------------------------------------------
                   0.0    0.0    0.0   clock clk (rise edge)
                          0.0    0.0   clock network delay (ideal)
                   0.0    0.0    0.0 ^ u_requests_south.request[290]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
       2    3.0   20.5   43.0   43.0 ^ u_requests_south.request[290]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
       2   10.7   16.2   19.7   62.7 ^ rebuffer19292/Y (BUFx12f_ASAP7_75t_SL)
       1    6.7   12.4   21.7   84.5 ^ rebuffer19295/Y (BUFx12f_ASAP7_75t_SL)
       1    6.9   11.7    9.3   93.8 v _038258_/Y (INVx8_ASAP7_75t_SL)
       2    7.5   11.8   23.0  116.8 v rebuffer25426/Y (BUFx12f_ASAP7_75t_SL)
       1   26.8   18.0   22.2  138.9 v rebuffer33294/Y (BUFx12f_ASAP7_75t_SL)
       2    2.5   14.2   56.1  195.0 v rebuffer33295/Y (BUFx6f_ASAP7_75t_SL)
       1    6.3   14.0   19.9  215.0 v rebuffer25427/Y (BUFx6f_ASAP7_75t_SL)
       1    6.9   43.3   61.8  276.8 v _038260_/Y (AO332x2_ASAP7_75t_SL)
       1    1.5   20.8   39.9  316.7 v _038261_/Y (OR3x1_ASAP7_75t_SL)
       3    2.3   22.9   34.9  351.6 v _038280_/Y (OA211x2_ASAP7_75t_SL)
       2    2.0   10.7   21.8  373.4 v _038329_/Y (AND2x4_ASAP7_75t_SL)
       2    1.6   25.4   15.3  388.8 ^ _038360_/Y (AOI21x1_ASAP7_75t_SL)
       5    3.8   15.8   21.2  410.0 ^ _038362_/Y (AND2x4_ASAP7_75t_SL)
       5    9.2   23.6   27.5  437.5 ^ _038447_/Y (AND2x6_ASAP7_75t_SL)
       3   15.7   18.8   22.4  459.9 ^ rebuffer25674/Y (BUFx12f_ASAP7_75t_SL)
       1    1.1   23.8   45.4  505.3 ^ _046367_/Y (AO332x1_ASAP7_75t_SL)
       1    0.9   17.9   11.7  516.9 v _046368_/Y (NOR2x1_ASAP7_75t_SL)
       1    4.0   20.3   24.1  541.0 v _046376_/Y (AND3x2_ASAP7_75t_SL)
       1   10.7   14.4   22.1  563.1 v rebuffer23898/Y (BUFx12f_ASAP7_75t_SL)
       1    8.7   13.1   25.3  588.3 v rebuffer33533/Y (BUFx12f_ASAP7_75t_SL)
       5    4.8   10.1   21.6  609.9 v rebuffer23899/Y (BUFx12f_ASAP7_75t_SL)
       2    1.3   12.7   24.1  634.0 v _046378_/Y (OR2x2_ASAP7_75t_SL)
       5    3.8   19.6   23.0  657.0 v _046403_/Y (AND4x2_ASAP7_75t_SL)
       3    2.1   11.1   21.1  678.1 v _048572_/Y (AND2x4_ASAP7_75t_SL)
       2    2.5   24.3   40.5  718.7 v _048575_/Y (AO33x2_ASAP7_75t_SL)
       1    3.3   33.5   54.3  772.9 v _048587_/Y (OR5x2_ASAP7_75t_SL)
       1    4.0   29.9   18.4  791.4 ^ _048588_/Y (NOR2x2_ASAP7_75t_SL)
       1   21.0   21.6   24.0  815.4 ^ rebuffer24116/Y (BUFx12f_ASAP7_75t_SL)
       1    5.3   13.1   38.8  854.2 ^ rebuffer33693/Y (BUFx12f_ASAP7_75t_SL)
       1    7.7   31.1   18.0  872.2 v _065615_/Y (NAND2x2_ASAP7_75t_SL)
       1    5.7   14.7   26.6  898.8 v rebuffer24144/Y (BUFx6f_ASAP7_75t_SL)
       1   13.7   14.8   23.3  922.1 v rebuffer24145/Y (BUFx12f_ASAP7_75t_SL)
       5    3.5   11.3   29.4  951.5 v rebuffer25910/Y (BUFx6f_ASAP7_75t_SL)
       1    0.7   11.3   15.0  966.5 v _065620_/Y (AND3x1_ASAP7_75t_SL)
                  11.3    0.0  966.5 v u_allocator.g_output[12].u_sched.last_class[3]$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)
                               966.5   data arrival time
                   0.0 1000.0 1000.0   clock clk (rise edge)
                          0.0 1000.0   clock network delay (ideal)
                        -30.0  970.0   clock uncertainty
                          0.0  970.0   clock reconvergence pessimism
                               970.0 ^ u_allocator.g_output[12].u_sched.last_class[3]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
                        -24.9  945.1   library setup time
                               945.1   data required time
  -------------------------------------------------------------------------
                               945.1   data required time
                              -966.5   data arrival time
  -------------------------------------------------------------------------
                               -21.5   slack (VIOLATED)

What is left
------------

The twelve ends that miss are all loop ends of the schedulers of outputs
3, 8 and 12, from the south request bank. Global-route overflow is as in
the fourth placement, with its tightest spot in the south channel west of
the loop region. Whether the margin survives the clock tree, the hold
buffers and routing is not known yet: no later stage has run with this
placement.

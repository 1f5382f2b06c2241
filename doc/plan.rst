Metope-XBAR implementation plan
===============================

Metope-XBAR is the 16-port switch core of a memory-fabric switch chip. It is
a combined-input-output-queued crossbar with a speedup of two: it moves
512-bit flits from the input VC SRAMs of the port blocks on its north and
south sides to their output buffer SRAMs, at 1.0 GHz in ASAP7. Each port
needs one flit every two cycles (256 Gb/s) under uniform full load, so the
core runs at twice the line rate. The chip has two cores. This document
covers one.

The ports, the allocation rules, the credit and skid rules, resets and
registers are specified in the interface specification. This plan gives
the structure that implements them, the floorplan, the clocking and the
budgets.

Partitions and names
--------------------

We build two levels. ``xbar_tile`` is hardened once and placed eight times
as ``u_tile0`` to ``u_tile7``, west to east. Tile ``k`` is the 64-bit slice
``64*k`` to ``64*k+63`` of every port. ``xbar_core`` is the top level. It
holds the control, the port buffers and the clock and scan distribution.
There are no SRAMs or other macros.

.. list-table::
   :header-rows: 1
   :widths: 30 60

   * - Item
     - Names
   * - Levels
     - ``xbar_tile``, ``xbar_core``
   * - Clocks
     - ``clk`` 1.0 GHz, ``pclk`` 100 MHz, ``test_clk`` 400 MHz,
       generated ``shift_phase0`` to ``shift_phase3``
   * - Modes
     - ``func``, ``shift``, ``capture``
   * - Resets
     - ``rst_n`` (core and test-clock domains, port rows' flit side),
       ``presetn`` (APB registers and the core's configuration copy)
   * - Sizing parameter
     - ``SKID_DEPTH`` in ``xbar_pkg``, 1 or 2

Pipeline
--------

Cycle A is the allocation cycle. Every stage boundary below is a register.

.. list-table::
   :header-rows: 1
   :widths: 10 20 60

   * - Cycle
     - Unit
     - Work
   * - A-1
     - Request tracker
     - Registers the VC heads beside the pins, decoded into request bits
       per output, class and input, with the VC granted in the previous
       cycle masked.
   * - A
     - Allocator
     - Four class arbiters per output in parallel, class choice, input
       accept and VC choice. Loads the grant, pointer and weight state.
   * - A+1
     - Credit, flit control
     - ``gnt_*`` on the pins. The match lands in its credit count and is
       classified as credited or not. The input enable is registered for
       the tiles.
   * - A+2
     - Flit control
     - Decides where the flit goes in cycle A+4 from the skid state, and
       registers the crossbar select and the output and skid commands.
   * - A+3
     - Tiles
     - The flit is on ``in_flit``. Input registers load, and the tile
       command registers take the select and the output commands.
   * - A+4
     - Tiles
     - 16:1 crossbar. The output register or a skid entry loads.
   * - A+5
     - Tiles, top
     - ``out_flit`` from every tile, ``out_valid`` and ``out_class`` from
       the top.

Units
-----

Crossbar tile (``xbar_tile``)
  A command register takes every ``ctl_*`` input, with the crossbar select
  decoded to one-hot before its register. Each port has a 64-bit input
  register behind a clock gate. Each output has a 16:1 AND-OR selector per
  bit, ``SKID_DEPTH`` skid entries and an output register, each behind its
  clock gate. The tile has no reset.

Request tracker (``xbar_req_tracker``)
  One half beside the north pins (inputs 0 to 7) and one beside the south
  pins (8 to 15). It registers the decoded request bits and the live bit,
  destination and class of every VC.

Allocator (``xbar_allocator``)
  One scheduler per output and one acceptor per input, with round-robin
  pointers, the weighted round robin of the data classes and the VC round
  robin of each input. It is the only loop of the design that must settle
  in one cycle.

Credit counters (``xbar_credit``)
  One half per channel, beside the credit pins. Signed counts per output
  and class, with the stop and low bits registered from the next count.

Flit control (``xbar_flit_ctrl``)
  One half per channel (outputs 0 to 7 north, 8 to 15 south). It carries
  each match down the pipeline, keeps the skid state two cycles ahead of the
  tiles, drives the command bus and ``out_valid``/``out_class``, and gives
  the allocator the count of waiting flits.

APB registers (``xbar_apb_regs``)
  An APB3 slave on ``pclk``. Every access but ``ID`` crosses to ``clk`` by a
  request and acknowledge handshake with the address and data held in
  registers, and completes when the ``clk`` side has acted. The ``clk``
  half and the configuration copy are reset by ``presetn`` synchronised
  into ``clk``.

Shift-clock generator (``xbar_shift_clk_gen``)
  A two-bit Johnson counter on ``test_clk`` gives the four phases. It also
  retimes ``scan_en`` to each phase.

Wrappers
  ``xbar_clock_gate`` (ICG with test enable), ``xbar_clock_mux``,
  ``xbar_clock_buf`` (the point at which a phase clock is defined),
  ``xbar_sync`` (two flops) and ``xbar_reset_sync`` (asynchronous assertion,
  synchronous release). No other module instantiates a kit cell.

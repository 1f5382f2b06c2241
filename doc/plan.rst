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
     - Request banks, tracker
     - The request banks decode the VC heads into request bits per output,
       class and input and register them beside the schedulers of their
       half, with the VC granted in the previous cycle masked. The tracker
       registers each VC's live bit, destination and class for the VC
       choice.
   * - A
     - Allocator
     - Four class arbiters per output in parallel, class choice, input
       accept and VC choice. Loads the grant and the match; the pointers and
       the weighted round robin take the match at the start of the next
       allocation, from the match registers.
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

Request banks (``xbar_req_bank``)
  One bank per output half (``u_requests_north`` for outputs 0 to 7,
  ``u_requests_south`` for 8 to 15). Each takes the heads of all sixteen
  inputs and registers the 512 request bits of its outputs.

Request tracker (``xbar_req_tracker``)
  One half beside the north pins (inputs 0 to 7) and one beside the south
  pins (8 to 15). It registers the live bit, destination and class of every
  VC, which the acceptors of its inputs read for the VC choice.

Allocator (``xbar_allocator``)
  One scheduler per output and one acceptor per input, with round-robin
  pointers, the weighted round robin of the data classes and the VC served
  bits of each input. It is the only loop of the design that must settle
  in one cycle.

Credit counters (``xbar_credit``)
  One half per channel, beside the credit pins. Counts per output and class
  from -1 to 126 (twice the largest ``CREDIT_INIT``), held plus one in seven
  bits, with the stop and low bits registered from the next count.

Flit control (``xbar_flit_ctrl``)
  One half per channel (outputs 0 to 7 north, 8 to 15 south). It carries
  each match down the pipeline, keeps the skid state two cycles ahead of the
  tiles, drives the command bus and ``out_valid``/``out_class``, and gives
  the allocator the count of waiting flits.

APB registers (``xbar_apb_regs``)
  An APB3 slave on ``pclk``. Every access but ``ID`` crosses to ``clk`` by a
  request and acknowledge handshake with the address and data held in
  registers, and completes when the ``clk`` side has acted. The ``clk``
  half and the configuration copy are reset by ``presetn`` through a
  two-flop synchroniser on ``clk``, for its assertion as for its release.

Shift-clock generator (``xbar_shift_clk_gen``)
  Four flops on ``test_clk`` give the four phases: a two-bit Johnson count
  for phases 0 and 1, and phases 2 and 3 one edge behind phases 1 and 2.
  All four clear to low, so a reset lowers phases and never raises one.

``scan_en`` retiming (``xbar_scan_en_retime``)
  One flop per phase group at the top level (``u_scan_en_retime0`` to
  ``u_scan_en_retime3``), clocked by the group's clock mux.

Wrappers
  ``xbar_clock_gate`` (ICG with test enable), ``xbar_clock_mux``,
  ``xbar_clock_buf`` (the point at which a phase clock is defined),
  ``xbar_sync`` (two flops), ``xbar_reset_sync`` (asynchronous assertion,
  synchronous release) and ``xbar_reset_copy`` (one flop without reset). No
  other module instantiates a kit cell.

Where the plan was changed
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The request bits are registered per output half, beside the schedulers
  that read them, and the tracker keeps only the VC state for the VC
  choice. A first version decoded the request bits from the tracker's
  registers at the start of the allocation cycle to save 1,024 flops, but
  the placed top showed that this put the decode and a strip crossing into
  the loop. With the banks the top holds 3,983 scan flops in ten chains
  of 398 to 399, within 10% of the tile's 371 and under the limit of 400.
* The outline and the scan chains follow the measured sizes, not the first
  estimates, as the Floorplan and Test mode sections give.
* The VC of a match is chosen by a served bit per VC, not as the lowest
  matching VC or by one pointer per input, so that VCs of one input with the
  same output and class are served in turn whatever the input's matches to
  other outputs, and a head is granted within seven matches of its input,
  output and class.
* While the skid of an output is full, a class with one credit left is also
  allowed when the output made no match of it in the cycle before, because
  its count is then exact.
* Every APB access except ``ID`` waits for the ``clk`` side, so a completed
  write is in effect in the core.
* Two vertical channels of 11.52 um stand beside ``u_tile3`` and ``u_tile4``
  besides the centre channel, so the tiles do not all abut, because the
  allocation loop needs vertical tracks that only channels give.

Clocks and resets
-----------------

In functional mode ``clk`` reaches the top's core domain and the tiles
through four clock muxes, one per phase group (``u_clk_mux0`` for the top and
``u_tile0``/``u_tile1``, up to ``u_clk_mux3`` for ``u_tile6``/``u_tile7``).
``pclk`` reaches the APB registers through ``u_pclk_mux``. With ``test_mode``
set, every mux selects its shift phase instead. The three input clocks are
asynchronous to one another.

.. list-table::
   :header-rows: 1
   :widths: 30 20 40

   * - Crossing
     - Scheme
     - Where
   * - ``rst_n`` into ``clk``
     - reset synchroniser, then one registered copy per group
     - ``u_rst_sync``, ``u_rst_copy*``
   * - ``rst_n`` into ``test_clk``
     - reset synchroniser
     - ``u_shift_clk_gen``
   * - ``presetn`` into ``pclk``
     - reset synchroniser
     - ``u_apb_regs``
   * - ``presetn`` into ``clk``
     - two-flop synchroniser for both edges
     - ``u_apb_regs``
   * - APB request to ``clk``, acknowledge to ``pclk``
     - two-flop synchronisers
     - ``u_apb_regs``
   * - APB address, write data and read data
     - held in registers while the other side samples them
     - ``u_apb_regs``

Every crossing is bounded in the constraints by ``set_max_delay
-ignore_clock_latency`` of one ``clk`` period with ``set_false_path -hold``.
The sign-off constraints have no clock groups. Only the reset synchronisers have an asynchronous
clear. All other control flops reset synchronously, because the kit's scan
flops have no reset pin.

The core reset reaches its flops through a pipeline of one stage. The
synchroniser ``u_rst_sync`` drives only the copies, each a plain flop
without reset (``xbar_reset_copy``) that serves one group and is placed
with it, so no reset net spans the strip. Every flop of the core domain is
exactly one copy away from the synchroniser and leaves reset on the same
edge, one edge later than with the synchroniser alone. The copies run on
``clk`` (phase 0 in test mode) and sample the synchroniser on every edge, so
they hold no state of their own and stay out of the scan chains. The groups
follow the units and, in the allocation loop, groups of four outputs:

.. list-table::
   :header-rows: 1
   :widths: 34 50

   * - Copy
     - Group
   * - ``u_rst_copy_apb``
     - the APB registers' ``clk`` side (``STATUS.CORE_RESET`` and the reads
       that depend on the core reset)
   * - ``u_rst_copy_tracker_north``, ``_south``
     - one request tracker each
   * - ``u_rst_copy_requests_north0`` to ``_south1``
     - the request bits of outputs 0-3, 4-7, 8-11 and 12-15
   * - ``u_rst_copy_sched0`` to ``u_rst_copy_sched3``
     - the schedulers of outputs 0-3, 4-7, 8-11 and 12-15
   * - ``u_rst_copy_accept``
     - the sixteen acceptors
   * - ``u_rst_copy_credit_north``, ``_south``
     - one half of the credit counters each
   * - ``u_rst_copy_flit_ctrl_north``, ``_south``
     - one half of the flit control each
   * - ``u_rst_copy_scan_en0`` to ``u_rst_copy_scan_en3``
     - the ``scan_en`` retiming flop of each phase group

``presetn`` reaches ``clk`` through its own two-flop synchroniser, without
copies and without an asynchronous clear, because the configuration copy
and the crossing's ``clk`` half keep running while it asserts: each of their
flops then sees a synchronous reset, and all of them take it at one edge.
It clears only those.

Test mode and scan
------------------

The shift-clock generator divides ``test_clk`` by four with four phase
flops. Its outputs pass through clock buffers (``xbar_clock_buf``), where
the constraints define ``shift_phase0`` to ``shift_phase3``. Phase 0 clocks
the top and ``u_tile0``/``u_tile1``, and each later phase two more tiles, so
the package sees a quarter of the shift current at each edge.

``scan_en`` is sampled on phase 0 by a non-scan flop and retimed once on each
later phase, so each group has a full shift period to distribute it, and a
change takes effect in the order of the phases. Each output is forced low
unless ``test_mode`` is set. The retiming flop of group k
(``u_scan_en_retime<k>``) sits at the top level and is clocked by the output
of ``u_clk_mux<k>``, so in function mode it is a ``clk`` flop and in test
mode it runs on its phase. The layout can then place it at its tiles' clock
tap. It clears synchronously with the core reset through its own copy, so
it leaves reset with the rest of the core and the first four edges of every
phase after the release of ``rst_n`` are capture edges.

In shift and capture ``rst_n`` is timed against the ``test_clk`` pin. It
also releases the core reset synchroniser ``u_rst_sync``, which runs on
phase 0, and the timer compares that release with the phase-0 edge of the
launching ``test_clk`` edge, about 1.1 ns after the pin (removal -533.4 ps
at SS on the route of 0d08036). No such phase-0 edge comes: the generator
holds phase 0 low while ``rst_n`` is low and first raises it at the third
``test_clk`` edge at which ``rst_n`` is high, so the last phase-0 edge
before a release came before ``rst_n`` fell, at least its minimum length
earlier. The test modes' constraints move the removal check back one
``test_clk`` period (``set_multicycle_path -hold 1``); recovery keeps its
default edge, one ``test_clk`` period after the launch, which is earlier
than the real one. The test-mode bench checks the premise at the ports, on
the RTL and on each netlist: every tile slice and scan output may change
only on the edges of its phase counted from phase 0's first rise at edge
n+2, and each slice's first change after the release comes at its stated
edge.

Flops are swapped to the kit's scan flops after the floorplan and stitched
by location after the first global placement. Chains stay inside their
partition:

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 40

   * - Level
     - Chains
     - Flops
     - Length
   * - ``xbar_tile``
     - 12
     - 4,448
     - 370 to 371
   * - ``xbar_core``
     - 10
     - 3,983
     - 398 to 399

The non-scan flops are the two-flop reset synchronisers (``presetn``'s into
``clk`` among them), the core reset's copies, the generator's phase flops
and the four ``scan_en`` retiming flops. They hold
no state that a test needs to load. All 106 chains shift together
and the longest sets the load time, so the top's chains are kept within 10%
of the tile's.

Floorplan
---------

The die is a strip between the two port-block rows. The eight tiles sit in
one row, each spanning the strip's height, so each tile's north edge faces
ports 0 to 7 and its south edge ports 8 to 15. The top has four channels:
north and south along the whole length, a centre channel between
``u_tile3`` and ``u_tile4``, two inner channels beside it for the
allocation loop, and a west channel for the APB, clock and scan pins. The
clock muxes sit in the south channel where their clocks are used (see
Clock distribution).

Tile outline
~~~~~~~~~~~~

The tile is sized from its synthesized cell area at 50% utilisation. At
``SKID_DEPTH`` 2 synthesis gives 17,245 cells and 2,792.6 um2, so the core
needs 5,585 um2. The height then sets the strip's aspect. A first tile of
320 rows (86.4 um) came to 68.688 um wide and gave a 5.23:1 strip, so the
tile is 296 rows (79.92 um) high: its core of 72.144 x 77.76 um gives a die
of 74.304 x 79.92 um, the width rounded up to a step of 0.432 um (8 sites,
12 M3 and 9 M5 tracks) so that every copy sees the same sites and tracks.
Placement and repair bring the tile to 22,217 instances and 61.5%
utilisation before the clock tree, and 24,983 cells (68.5%) when routed.

Each bit is a column about 1.16 um wide under its pins. The north edge holds,
for each bit from 0 to 63 and each port from 0 to 7, the input then the output
pin, and the command pins of ports 0 to 7. The south edge mirrors this for
ports 8 to 15 and also holds ``clk``, the scan pins and ``test_mode``. Pins are
on M3 and M5, the vertical layers that the tile may use, and the placer keeps
each bit's flops within about half a micron of their pins.

Die outline
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 40

   * - Item
     - Size
     - Derivation
   * - Tile
     - 74.304 x 79.92 um
     - 50% of the core for the synthesized cells, 296 rows
   * - West channel
     - 11.52 um
     - at most 12 um, on the 0.576 um grid of the M3, M5 and M7 pitches
   * - Inner west, centre and inner east channels
     - 11.52 um each
     - beside ``u_tile3``, between ``u_tile3`` and ``u_tile4``, beside
       ``u_tile4``, for the allocation loop's vertical wiring
   * - North and south channels
     - 11.88 um each
     - 44 rows
   * - Die
     - 640.548 x 103.68 um
     - eight tiles, the four vertical channels and the two long ones
   * - Aspect
     - 6.18:1
     - the tile's height sets it

The die pins of tile ``k``'s slice lie on its stretch of the edge, at the x
of the tile pin they feed, so each wire runs straight through its port buffer
into the tile. Control pins of ports 0 to 7 lie on the north edge, those of
ports 8 to 15 on the south edge: the VC heads and grants over the centre
channel, beside the tracker and acceptors, and the credits, ``out_valid``
and ``out_class`` over the channel between ``u_tile2`` and ``u_tile3``,
beside the credit counters and flit control at the loop region's west end.
Each pin's buffer is fixed in the rows of the channel under it. Clocks,
resets, APB, scan and ``test_mode`` enter on the west edge.

Control placement
~~~~~~~~~~~~~~~~~

The allocator came to 2,297 um2 at synthesis (schedulers 1,136, acceptors
1,145), four times the plan's figure. It cannot sit in the 1,033 um2 centre
channel, whose ends would also need about 762 wires against 767 tracks. The
allocation loop and the registers it reads (request banks, tracker VC state,
stop and low bits, waiting counts, pointers, match registers) are therefore
placed in one H-shaped region over the three central vertical channels and
the stretches of the north and south channels between them, with the credit
and flit-control halves. The APB registers and their configuration copy lie
further west, but for the grant enable's copies, which go with the loop, and
for the read data's selection of the counts and skid states, which the RTL
makes for each half apart and which goes with that half, so that one value of
each half runs west to the read data rather than all 64 counts. Wires between the halves cross the strip in the vertical
channels, on M7 over the tiles and on M6 over the tiles between their
straps. Every tile has its scan pins on its south edge, so the nets from the
scan ports on the west edge to the tiles and back are kept to M6 and M7 and
run over the tiles, not east along the south channel, which the loop's wires
fill near the centre (``runs/core-route-10.rst``). The regions hold their cells during global placement only, and the
loop region is sized at 60% of its synthesized cells' area. Released
afterwards, they let repair, tree and hold buffers stand by their nets;
kept, they made the legaliser set every such buffer at their edges or in
the port buffer rows (``runs/core-route-5.rst``).

.. image:: images/xbar_core_placed.png
   :width: 600
   :alt: The placed top level at commit 89351e1

The tiles route their signals on M2 to M5 and keep M6 for their power
straps, which take 12% of its tracks. Their abstract blocks M1 to M5 and
leaves M6 open between the straps, so the top runs its east-west wires over
the tiles on M6 and its north-south wires on M7. With the tiles blocking M6
as well, the third placement overflowed global route by 194k tracks, all of
its horizontal loop wiring being in the two long channels. The fourth, with
M6 open, overflows by 20.4k tracks and misses by 162.4 ps at SS with ideal
clocks (``runs/core-place-4.rst``). The fifth placement
(``runs/core-place-5.rst``, commit ff5078d) misses by 21.5 ps at SS with
ideal clocks, inside the -50 ps first allowed at placement: the schedulers apply their
last match one cycle late so that the accept meets only the match
registers, each scheduler has its own copy of the grant enable, placed with
the loop, and the signal nets that span more than 60 um (3,482) are kept to
M4 to M7, where the tiles leave M6 and M7 free, with the setup repair at
high effort. Its worst loop path is 447 ps of logic, 320 ps of buffers and
157 ps of wire over 805 um.

Synthesis of the top reads a setup allowance of 300 ps on ``clk`` on top of
the functional constraints, at high effort, because its own estimate of the
wires saw the loop met and built it for area.

Clock distribution
~~~~~~~~~~~~~~~~~~

The clock structure is designed and placed by script
(``flow/core/clock_structure.tcl``) before global placement, so the placer
leaves its sites free. Its parts are:

* Trunks. ``clk``, ``pclk`` and ``test_clk`` each run from their pin on the
  west edge down the west channel and along the south channel to the root
  at the middle of the strip, through fixed buffers (``BUFx16f``) every
  60 um or less. A trunk is common to all sinks of its clock, so it adds
  latency but no skew.
* Root. The four clock muxes, ``u_pclk_mux``, the phase buffers and the
  shift-clock generator's counter sit together in the south channel below
  the centre channel (``flow/core/clock_cells.tcl``).
* Branches. Each of ``u_clk_mux0`` to ``u_clk_mux3`` drives a branch of five
  ``BUFx12f`` stages over the same length (243 um) to a split point midway
  between its two tiles' clock pins, and from there a tap at each pin. The
  inner pairs lie 83 and 89 um from the root, so their branch first runs
  away from its tiles and turns back at a buffer. In function mode every
  tile pin sees the same stages and wire; in shift and capture each branch
  carries its phase.
* Register taps. The branch of ``u_clk_mux0`` also feeds the top's ``clk``
  registers, and ``u_pclk_mux`` one tap in the APB region for the APB
  registers. One tap for all 3,935 core registers gave leaf trees of 70 to
  132 ps of skew whatever the cluster settings (``runs/core-cts-3.rst``),
  so the channels from the APB region to the east end of the loop region
  are cut into bins (``flow/core/clock_bins.tcl``), each with a tap at its
  middle for the registers placed nearest to it. The bins' sites are kept
  free by placement blockages until ``flow/core/pre_cts.tcl`` builds the
  taps there, with their delay chains and three hubs (south, north,
  vertical channels) fed by one arm from the root. The tree builder makes
  only the leaf trees below these taps (``-clk_nets``). The allocation
  loop's registers share every stage down to their hubs, and each bin's
  tree is short, which keeps both the skew and the unshared part of the
  clock paths, where OCV is charged, small. Each buffer of the leaf trees
  is placed at the middle of its loads before it is legalised
  (``flow/core/clock_leaves.tcl``); while the placement regions still
  stood, the legaliser kept every buffer out of them, leaf buffers up to
  124 um from their registers, and 625 clock pins exceeded 60 ps of slew
  at TT (``runs/core-route-3.rst``).
* Tap delays. The tiles' flops clock at their pin's arrival plus the
  insertion delay of their own tree (about 230 ps at SS and 120 ps at FF,
  from the tile's timing views). Once the leaf trees stand,
  ``flow/core/clock_tune.tcl`` shortens each bin's delay chain until its
  registers clock with the mean of the tiles' flops at SS, and the APB
  tap's until the APB registers reach the core's latency on ``pclk``. The
  same is reported at FF. The cells below the root are RVT like the tiles'
  own trees, so that the two move alike from corner to corner.
* Scan enable retiming. The retiming flop of each phase (``u_scan_en_retime<k>``)
  sits at the tap of the first of its two tiles and clocks from there
  through a chain of buffers that the same script shortens to its tiles'
  insertion delay, so that it clocks with its tiles' flops at SS and FF.

A miss in latency or spread is mended in this structure, not by hold
buffers. ``flow/core/clock_report.tcl`` reports each tap's latency, the
port-register spread (50 ps of the mean on ``clk``, 125 ps on ``test_clk``),
each phase's flat spread (100 ps) and the clock pin slew at TT (60 ps), at
SS and FF in every mode (``make core-clock-report``).

Implementation constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off times each mode from its own constraints. The flow repairs hold
once, after the trees, in one session with the SS and FF libraries, so it
reads one set that holds every mode at once
(``constraints/xbar_core_impl.sdc``). The set reads the capture
constraints, takes their case analysis off ``test_mode`` and ``scan_en``,
and adds the functional port budgets to the same ports with
``-add_delay``. Both modes' clocks then pass the clock muxes, and each port
keeps every mode's delay on that mode's clock.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Added for the merged set
     - Reason
   * - ``clk`` and ``pclk`` physically exclusive with ``test_clk`` and the
       four phases, set on the masters
     - No path is timed from one mode's clocks to the other's.
   * - False paths from ``clk`` and ``pclk`` to the SI pins
     - ``scan_en`` is low in function mode.
   * - False paths from ``clk`` to ``u_tile*/scan_en`` and the SE pins of
       the top's scan flops
     - The retimed enables stay low in function mode.
   * - False path from ``scan_in`` to ``clk``, also in the function
       mode's own constraints
     - The tiles' scan enables and the SE pins of the top's flops are the
       retimed ``scan_en`` gated with ``test_mode``, which case analysis
       holds low there, so no flop takes ``scan_in``. The tiles' views
       still carry timing arcs from their ``scan_in`` pins, and the tile's
       equivalence check, run with ``scan_en`` at 0, proves that no tile
       register then depends on them.
   * - The functional bound on ``rst_n`` launched from a clock of its own
       (``rst_n_release``), in neither group
     - The bound covers the test clock's synchroniser as in function mode,
       while ``rst_n`` keeps its test-mode delay on ``test_clk``.
   * - Arcs from the ``test_mode`` net into the clock muxes and the enable
       gates cut
     - ``test_mode`` is never timed, but its transitions would set the slew
       at the mux outputs.

The port budgets pick their reference register when the constraints are
read, so the session estimates the wires first. Before the repair,
``flow/core/check_merged.tcl`` times the layout with each mode's
constraints and with the merged set, each in a session of its own as
sign-off does, and compares worst setup and hold at SS and FF for eleven
endpoint groups and about 200 sampled endpoints. The merged figure must
equal the worse of the modes' within 1 ps, or be at most 2 ps worse: a mux
output carries the worse slew of its two clocks, which on the tree stage of
the fifth placement made the merged hold of one allocation register 1.02 ps
worse than the worst mode's. Functional figures at SI are not compared,
because the router times SI whatever the level of ``scan_en``. The repair
adds no hold buffer that would break setup, so test-mode hold is never
bought with functional setup.

Power
-----

Bumps at a 50 um pitch cover the strip, VDD and VSS alternating. The top's
grid has M7 straps, which also join each tile's M6 power pins, and a mesh on
M8 and M9 for power only. Each bump feeds its rail at points along the M9
straps under its pad, and those points are the sources for the static IR
analysis. A tile's grid has M1 and M2 rails and M5/M6 straps, with its power
pins on M6.

The drop limit of 3% at 1.25 times full load is shared as 0.6% inside a tile
and 2.4% from the bumps to the tile pins, because the drops of the two levels
add. The power workload runs at full load, and only the load-dependent part
of the power grows with load, so 1.25 times the drop at full load bounds the
drop at 1.25 times full load. The limits checked are therefore 0.48% in the
tile and 1.92% at the top. In shift, each 2.5 ns window is charged with the
switching of the phase that fires in it.

Top grid
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Layer
     - Each net (um)
     - Extent
   * - M1, M2
     - 0.018 rails, every other row edge
     - The channels' rows, joined to each other along their length.
   * - M5
     - 0.12 at 2.7
     - The channels. Half the tile's pitch, so that no point of a rail is
       more than 1.35 um from a strap of its net.
   * - M6
     - 0.288 at 5.4
     - The channels only, two pairs in each long channel about 3 um from
       its edges. The tiles' grid stops it at the tiles.
   * - M7
     - 0.416 at 21.6
     - The whole die, joined to every M6 strap and tile pin it crosses. M7
       is the only vertical layer open over the tiles, and the top's nets
       cross the tiles' edges on it: with a pair every 10.8 um the router
       was left with M7 shorts at ``u_tile4``'s south edge
       (``runs/core-route-10.rst``).
   * - M8, M9
     - 1.6 at 5.2
     - The whole die, power only.

The first grid ran M5 at 5.4 um and M6 across the tiles too. Over a tile the
top's M6 only ran beside M8, where the top's east-west wires need its
tracks: stopped at the tiles, it leaves the global router 18% more M6
resources. Most of that grid's drop lay below M7, in the channels' rails,
via stacks and M5 (below).

Drop budget
~~~~~~~~~~~

The budget follows the current of one rail from a bump to the cells. At
full load the top and its tiles draw 99.96 mW at sign-off
(``runs/core-signoff-3.rst``), 142.8 mA a rail at 0.7 V. The eight tiles take 8.24 mW each (``runs/tile-signoff-3.rst``),
11.8 mA a tile, and the top's own cells 48.6 mA over the 18,900 um2 of
channels, 2.6 uA/um2 on average. Each of a rail's 12 bumps carries 11.9 mA.

Resistances are those of the platform's RC settings per micron at minimum
width (M1 to M7 and the vias) and of the kit's extraction rules (M8, M9),
with the cut counts of the grid's via arrays:

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - Layer
     - Per micron, minimum width
     - Sheet
     - In the grid
   * - M1, M2
     - 70.4, 46.2 ohm
     - 1.27, 0.83 ohm/sq
     - rails in parallel, 27.9 ohm/um
   * - M5
     - 19.3 ohm
     - 0.46 ohm/sq
     - 3.9 ohm/um
   * - M6, M7
     - 11.9, 12.5 ohm
     - 0.38, 0.40 ohm/sq
     - 1.32, 0.74 ohm/um
   * - M8, M9
     - 8.45, 8.90 ohm
     - 0.34, 0.36 ohm/sq
     - 1.10, 1.16 ohm/sq over a mesh of 1.6 in 5.2 um
   * - V2, V3, V4 stack
     - 17.2, 17.2, 11.8 ohm a cut
     - 
     - 3, 2 and 2 cuts, 20.2 ohm
   * - V5, V6
     - 11.8, 8.2 ohm a cut
     - 
     - 2 and 6 cuts, 5.9 and 1.4 ohm
   * - V7, V8
     - 8.2, 6.3 ohm a cut
     - 
     - 147 and 196 cuts, under 0.1 ohm

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Part of the path
     - Budget
     - Derivation
   * - Bump to M7
     - 0.55% (3.9 mV)
     - A bump's 11.9 mA spreads from its 16 um pad (radius about 9 um) over
       its 5,534 um2 of the strip (radius 42 um) in the M8/M9 mesh of about
       1.13 ohm/sq: I Rs / 2 pi x (ln(42/9) - 1/2) = 2.3 mV. The M7 straps
       carry about 0.3 mA each between M8 straps 5.2 um apart, under
       0.6 mV with the vias.
   * - M7 to the cells
     - 0.7% (4.9 mV)
     - Set by the hottest rail. At the average load the path adds 1.9 mV:
       V6 0.4, M6 fed every 21.6 um 1.08 (the drop along a strap fed at
       both ends grows with the square of the spacing; 0.27 at 10.8 um),
       V5 0.22, M5 fed every 5.4 um 0.1, the stack 0.08 and the rail
       0.04 mV. Under a cluster of clock
       buffers in a channel's outer row one rail carries about 147 uA over
       5.4 um, twenty times the average. With the first grid its cells sat
       7.7 mV below M7: 1.8 mV in the rail, 1.5 in the stack, 2.5 in the
       3.7 um of M5 up from the nearest M6 strap and 1.4 in that V5. With
       M5 every 2.7 um and M6 1.6 um from that row the same parts come to
       0.2, 0.8, 0.5 and 0.5 mV.
   * - Reserve
     - 0.67% (4.7 mV)
     - For routing, the workload's own activities and the clock trees as
       built. The first grid read 1.52% to 1.63% in the estimate before
       routing and 2.342% at sign-off of the first routed top, on another
       placement.

The estimate before routing (``make core-ir``, ``runs/core-ir-1.rst``) gave
0.92% on VDD and 1.03% on VSS on the ninth placement with this grid and its
M7 straps every 10.8 um, and 0.92% and 0.94% on its tree stage, where the
first grid gave 1.63% and 1.58%, and 1.52% and 1.05%. Of the worst drop,
2.9 to 3.1 mV lay between the bumps and M7 with either grid. With the M7
straps every 21.6 um the estimate on the tree stage of 7fa5859 is 1.04% on
VDD and 1.06% on VSS (0.78% on both on the tree stage of 480a1c8, with the
straps every 10.8 um), and the sign-off of its final layout reads 0.928%
and 0.939% (``runs/core-route-10.rst``).

Budgets
-------

Timing
~~~~~~

Sign-off is at SS, 0.63 V, 100 C with 5% OCV on cells and nets, 30 ps setup
and 8 ps hold uncertainty, and hold also at FF. The allocation loop has about
800 ps of logic and wire after the scan flop's clock-to-output (about 85 ps),
setup, uncertainty and derates. The loop starts from registers only, runs the
four class arbiters in parallel, picks the class last and computes every VC
choice beside the arbitration. Only one gate follows the accept: each
scheduler keeps its pointers and weighted round robin as they were before
its last match and applies that match at the start of the next cycle, from
registers (the matched class and input, and whether the match ended its
class's turn, decided with that cycle's weights), where it meets the
arbiters beside the slower class choice. The grant enable is registered once
for each scheduler.

The tile's port budgets follow from the top's. Their minimum delays are
0, but for the flit inputs, which keep 50 ps of hold in hand: the top times
their hold from its register nearest the mean at the early derate against
the tile's flops at the late one, and the two clock paths share nothing
that could be taken back.

.. list-table::
   :header-rows: 1
   :widths: 22 12 56

   * - Tile port
     - Outside
     - Derivation
   * - ``in_flit``, ``out_flit``
     - 450 ps
     - 400 ps outside the top, about 30 ps for the top's port buffer and
       about 20 ps of clock skew between the top and the tile
   * - ``ctl_*``
     - 400 ps
     - the top register's clock-to-output (about 85 ps), about 250 ps of wire
       and repeaters to the far tiles and about 30 ps of skew, rounded up
   * - ``scan_in``, ``scan_out``
     - 4.5 ns
     - 4.0 ns outside the top and about 0.5 ns for the run from the west edge
       to the far tile
   * - ``scan_en`` (capture)
     - 5.0 ns
     - the 10 ns from the top's retiming flop split evenly between the top's
       tree and the tile's
   * - flits and ``ctl_*`` (shift, capture)
     - 8.0 ns
     - launched and sampled on phase 0, with a tile up to 7.5 ns later

Size
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Item
     - Planned
     - Measured
     - Run
   * - Tile instances, placed
     - 28,000
     - 22,217 placed, 24,983 routed without fill
     - ``runs/tile-signoff-2.rst``
   * - Tile flops
     - 
     - 4,448
     - tile synthesis
   * - Top cells, synthesized
     - 15,000
     - 34,235
     - top synthesis, tiles as black boxes (``runs/core-place-3.rst``)
   * - Top flops
     - 
     - 3,614
     - top synthesis
   * - Top port buffers
     - 16,500
     - 17,231
     - top placement
   * - SLVT share
     - at most 28%
     - tile 0.0%, top 17.6%
     - tile sign-off, third top placement

Verification
------------

The interface specification defines allocation bit-exactly, so the testbench
carries a cycle-accurate reference model and compares ``gnt_*`` and ``out_*``
with it every cycle, beside a scoreboard of tagged flits and a credit ledger.
The tile commands are internal to the top, and the bench does not reach
inside the design, so they are checked through the flit slices that every
tile delivers.

.. list-table::
   :header-rows: 1
   :widths: 18 72

   * - Run
     - What it drives and checks
   * - ``workload``
     - Every input backlogged over at least two VCs with uniform random
       destinations and classes, then full load (0.5 flits per cycle per
       input) with bounded queues; prints the throughput and the power
       window
   * - ``starve``
     - Small ``CREDIT_INIT`` and withheld credits with control traffic; both
       skid entries of every output filled, each class in turn held back by
       the skid-full rule, both waiting flits credited together or the
       younger first; release bound and control-class wait
   * - ``priority``
     - Strict priority of the control class and weighted round robin,
       including turns of 16 at weight 15
   * - ``vc_pair``
     - Two VCs of one input with the same output and class, and a sweep of
       the VC choice over every input, VC and output
   * - ``reset_core``, ``reset_apb``, ``reset_both``
     - Each reset alone in mid-traffic at its minimum length and both
       together, with an access in the first cycle after each
   * - ``reset_xfer``
     - Each reset asserted in each cycle of an APB handshake
   * - ``credit_init``
     - ``CREDIT_INIT`` written while the core is in reset, then released
   * - ``apb``
     - Every register, error responses and snapshots
   * - ``random``
     - Random traffic, credits and configuration
   * - ``test_mode``
     - A bench of its own, also run from the main bench: phase order, the
       first edges after ``rst_n`` and the ``scan_en`` retiming, seen at the
       ports; transfers on the shift phases in capture; both skid entries
       of every output filled, shifted and released; a reset asserted in
       test mode alone, then a transfer. Where the top has chains (a final
       netlist, seen from its scan outputs changing), its registers take
       scan data in a shift and so do the tiles' command inputs: the bench
       then checks only each slice's first change after a shift starts,
       at its stated edge and to zero, leaves test mode for both resets and
       the configuration before the next capture, and does not check the
       parked flits' release, which needs the top's skid state through the
       shift (it runs on the RTL and the synthesised netlist)

The credit stop and skid rules are also model-checked (``make model``), and
the netlists are checked by equivalence, a four-state reset simulation and
a scan shift simulation of the tile.

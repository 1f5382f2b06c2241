Metope-XBAR interface specification
===================================

The switch core moves 512-bit flits from sixteen input ports to sixteen
output ports at 1.0 GHz. An input port offers the heads of its four virtual
channels (VCs), the core grants at most one of them per cycle, and the port
delivers the granted flit two cycles after the grant. Each output port takes
at most one flit per cycle and returns one credit pulse for every buffer
place it frees. Software configures the core over APB3.

This document defines what is seen at the ports and registers of
``xbar_core`` and ``xbar_tile``. It is the reference for the testbench and
the reference model. The floorplan, clocking and budgets are in the
implementation plan.

Conventions
-----------

* Every port is a scalar or a packed vector. Port ``p`` of a per-port bus
  occupies bits ``[W*p +: W]``, where ``W`` is the width per port.
* VC ``v`` of input ``i`` is index ``4*i + v`` of the per-VC buses.
* Class ``c`` of output ``o`` is index ``4*o + c`` of ``credit_return``.
* Class 0 is the control class. Classes 1 to 3 are data classes.
* Cycle numbers count rising edges of ``clk``. A signal "in cycle t" is
  sampled at the rising edge that ends cycle t.
* ``SKID_DEPTH`` is a package constant (``xbar_pkg``) of 1 or 2. Every rule
  below holds for both values.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 50

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz.
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``. The design supports 80
       to 125 MHz against ``clk`` at 1.0 GHz. The ``pclk`` cycle counts in
       this document assume ``clk`` at 1.0 GHz.
   * - ``test_clk``
     - in
     - 1
     - Test clock, 400 MHz, asynchronous to both. Used only with
       ``test_mode`` set.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion. Also resets the
       port rows' flit side.
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion.
   * - ``test_mode``
     - in
     - 1
     - Static. 0 in functional operation, 1 in scan shift and capture.
   * - ``in_flit``
     - in
     - 16 x 512
     - Flit of each input port, sampled in the cycle stated below.
   * - ``out_flit``
     - out
     - 16 x 512
     - Flit of each output port. Holds its last value while ``out_valid``
       is low.
   * - ``out_valid``
     - out
     - 16
     - ``out_flit`` and ``out_class`` of the port carry a flit this cycle.
   * - ``out_class``
     - out
     - 16 x 2
     - Class of the flit. 0 while ``out_valid`` is low.
   * - ``req_valid``
     - in
     - 64
     - The VC holds a head flit.
   * - ``req_dest``
     - in
     - 64 x 4
     - Output port of the head flit.
   * - ``req_class``
     - in
     - 64 x 2
     - Class of the head flit.
   * - ``gnt_valid``
     - out
     - 16
     - The input port is granted this cycle.
   * - ``gnt_vc``
     - out
     - 16 x 2
     - VC granted. 0 while ``gnt_valid`` is low.
   * - ``credit_return``
     - in
     - 16 x 4
     - One pulse returns one credit of that output and class.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control, on ``pclk``.
   * - ``apb_paddr``
     - in
     - 12
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid with ``apb_pready`` in a read. 0 otherwise.
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - APB3 response.
   * - ``scan_en``
     - in
     - 1
     - Scan enable. Has no effect unless ``test_mode`` is set.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 106 each
     - Scan chains. Chains ``12*k`` to ``12*k+11`` lie in ``u_tile<k>``,
       chains 96 to 105 in the top level.

Tile ports
----------

``xbar_tile`` is one 64-bit slice of the datapath. Tile ``k`` carries bits
``64*k`` to ``64*k+63`` of every flit. It has no reset. Its state is data or
follows the commands of the top level, which drives the same command bus to
all eight tiles.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 50

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - The core clock, or the tile's shift phase in test mode.
   * - ``in_flit``, ``out_flit``
     - in, out
     - 16 x 64
     - The tile's slice of every input and output port.
   * - ``ctl_in_en``
     - in
     - 16
     - Input register of the port loads in the next cycle.
   * - ``ctl_xbar_valid``
     - in
     - 16
     - The crossbar output of the port carries a flit in the next cycle.
   * - ``ctl_xbar_port``
     - in
     - 16 x 4
     - Input port that the crossbar output selects in the next cycle.
   * - ``ctl_out_load``
     - in
     - 16
     - Output register of the port loads at the end of the next cycle.
   * - ``ctl_skid_read``
     - in
     - 16 x ``SKID_DEPTH``
     - One-hot. The output register loads from that skid entry. All
       zero: it loads the crossbar output.
   * - ``ctl_skid_write``
     - in
     - 16 x ``SKID_DEPTH``
     - One-hot or zero. The skid entry loads the crossbar output at the end
       of the next cycle.
   * - ``scan_en``
     - in
     - 1
     - Scan enable, already retimed to the tile's phase.
   * - ``test_mode``
     - in
     - 1
     - Static test mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12 each
     - The tile's scan chains.

Every ``ctl_*`` input is registered in the tile at the rising edge that ends
cycle t and acts in cycle t+1:

* Input register ``p`` loads ``in_flit[p]`` at the end of cycle t+1 if
  ``ctl_in_en[p]`` was set in cycle t.
* In cycle t+1 the crossbar output of port ``o`` is
  ``in_register[ctl_xbar_port[o]]`` if ``ctl_xbar_valid[o]`` was set, and 0
  otherwise.
* At the end of cycle t+1 the output register of port ``o`` loads the
  selected skid entry or the crossbar output if ``ctl_out_load[o]`` was set,
  and holds its value otherwise. Skid entry ``k`` loads the crossbar output if
  ``ctl_skid_write[o][k]`` was set. An entry that is read and written at the
  same edge gives its old value to the output register.
* ``out_flit`` is the output register.

A flit that is on the tile's ``in_flit`` in cycle t leaves on ``out_flit`` in
cycle t+2 when it goes straight through, and one cycle later for each cycle
that it waits in a skid entry.

Flit transfer, cycle by cycle
-----------------------------

Cycle A is the cycle in which the allocator matches input ``i`` to output
``o`` for a flit of class ``c`` from VC ``v``.

.. list-table::
   :header-rows: 1
   :widths: 10 60

   * - Cycle
     - Seen at the ports
   * - A-1
     - The head of VC ``v`` of input ``i`` is on ``req_*`` (valid, ``o``,
       ``c``). The core registers it at the end of this cycle.
   * - A+1
     - ``gnt_valid[i]`` = 1 and ``gnt_vc[i]`` = ``v``.
   * - A+2
     - ``req_*`` of VC ``v`` shows the VC's next head, or ``req_valid`` = 0 if
       the VC is empty.
   * - A+3
     - The granted flit is on ``in_flit[i]``.
   * - A+5 + k
     - The flit is on ``out_flit[o]`` with ``out_valid[o]`` = 1 and
       ``out_class[o]`` = ``c``. k is 0 for a flit that has its credit and
       finds no credited skid entry of that output ahead of it, and is
       otherwise set by the skid rules below.

Rules for the input port:

* Once ``req_valid`` of a VC is set, its ``req_dest`` and ``req_class`` stay
  constant until the VC is granted. ``req_valid`` falls only in cycle A+2 of
  a grant to that VC.
* A VC may show a new head in any cycle in which it was empty.
* ``in_flit[i]`` is sampled only in cycle A+3 of a grant to input ``i``. It
  is ignored in every other cycle.
* The core grants each VC at most once in any three consecutive cycles,
  because the heads that it registers in cycles A and A+1 are stale for the
  granted VC. An input port therefore reaches line rate (one flit every two
  cycles) only with traffic in at least two of its VCs.

Rules for the output port:

* Each ``out_valid`` pulse delivers one flit into the port's buffer for
  ``out_class``.
* The port returns one ``credit_return[4*o + c]`` pulse for each place of
  class ``c`` that it frees. Several credits are returned as pulses in
  several cycles.
* The port never returns more credits of a class than ``CREDIT_INIT`` of that
  class plus the flits of that class that it has received since ``rst_n``
  was released. Within this bound it may return credits for places that no
  flit took. A credit for a place that a flit took is returned no earlier
  than the cycle after that flit's ``out_valid``.

Allocation
----------

The allocator makes one match per cycle at most for every input and every
output. It starts from registered state only. All of the following is done
in cycle A.

Request bits
~~~~~~~~~~~~

The heads sampled at the end of cycle A-1 give, for each VC, a live bit, a
destination and a class. A VC is live when ``req_valid`` is set and the VC
was not granted in cycle A-2 or A-1 (its head is then stale). The request
bit ``R[o][c][i]`` is set when some live VC of input ``i`` holds a head for
output ``o`` and class ``c``.

An eligible request also needs:

* the match (``i``, ``o``, ``c``) was not made in cycle A-1, and
* class ``c`` is allowed at output ``o`` (credit rules below), and
* ``CTRL.GRANT_EN`` is set, and the core is out of reset.

Per-output scheduler
~~~~~~~~~~~~~~~~~~~~

Each output has a round-robin pointer ``rr_ptr[o][c]`` (0 to 15) for each
class, a current data class ``wrr_class[o]`` (1 to 3) and a turn count
``wrr_count[o]`` (0 to 15).

1. For each class, the class arbiter picks the first input with an eligible
   request in the order ``rr_ptr[o][c]``, ``rr_ptr[o][c]+1``, ... modulo 16.
2. If class 0 has an eligible request, the output offers class 0.
3. Otherwise the output offers the first data class with an eligible request
   in the order ``wrr_class[o]``, then the next classes in the cycle 1, 2, 3,
   1, ...
4. The output offers its grant to the input that the arbiter of that class
   picked.

Per-input accept
~~~~~~~~~~~~~~~~

Each input has an accept pointer ``acc_ptr[i]`` (0 to 15) and a served bit
``served[i][v]`` for each VC.

1. Input ``i`` accepts the first output offering to it in the order
   ``acc_ptr[i]``, ``acc_ptr[i]+1``, ... modulo 16. This is the match.
2. Of the live VCs of input ``i`` whose heads hold the matched output and
   class, the granted VC is the lowest-numbered one whose served bit is
   clear, or the lowest-numbered one if every one of them has it set.

An offer that is not accepted changes no state.

State updates on a match
~~~~~~~~~~~~~~~~~~~~~~~~

For a match of input ``i``, output ``o``, class ``c`` and VC ``v``, at the
end of cycle A:

* ``rr_ptr[o][c]`` becomes ``i+1`` modulo 16. The pointers of the other
  classes do not move.
* ``acc_ptr[i]`` becomes ``o+1`` modulo 16.
* ``served[i][v]`` is set. If every live VC of input ``i`` with a head for
  ``o`` and ``c`` had its served bit set, the bits of the others of them are
  cleared. The bits of the other VCs do not change.
* For a data class, let ``n`` be ``wrr_count[o]+1`` if ``c`` equals
  ``wrr_class[o]``, and 1 otherwise. If ``n`` is at least
  ``WRR_WEIGHT[o].class_c + 1``, then ``wrr_class[o]`` becomes the class after
  ``c`` (1 after 3) and ``wrr_count[o]`` becomes 0. Otherwise
  ``wrr_class[o]`` becomes ``c`` and ``wrr_count[o]`` becomes ``n``. A
  control-class match leaves both unchanged.

After ``rst_n`` every pointer, count and served bit is 0 and ``wrr_class``
is 1.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Two outputs offering to one input: the accept pointer decides, as above.
  The other output grants nothing that cycle.
* Two or more VCs of one input with the same output and class: they count
  as one request bit. The served bits pick one. Because the granted match is
  masked in the next cycle and the granted VC in the two cycles after it,
  another VC can be granted from cycle A+2 on, and VCs that keep matching
  are granted in turn, whatever the input's matches to other outputs and
  classes. A head is granted at the latest at the seventh match of its
  input, output and class that is made while it is live.
* A VC whose head is granted is never granted again on the same head.

Credits
-------

Each output and class has a signed credit count, from -1 to 126 (twice the
largest ``CREDIT_INIT``, which the bound on returned credits allows). It is
held at ``CREDIT_INIT[c]`` while the core is in reset. Each cycle the count changes
by +1 for a registered ``credit_return`` pulse and by -1 for a match of that
output and class made in the cycle before. A ``credit_return`` pulse is
registered at the end of the cycle in which it arrives and counts in the
next.

From the next value of each count two bits are registered: stop (count at
or below 0) and low (count at or below 1). The allocator sees them one cycle
after the count changes. Because a match lands in the count one cycle after
it is made, the cycle after a match that spends the last credit of a class
can make one more match of that output and class. That flit has no credit
when it is matched.

A match has a credit when the count, plus a credit pulse counting in the
same cycle, is at least 1 in the cycle after the match. Otherwise it is a
flit without credit and must wait in the skid until a credit of its class
returns. A credit that counts while the count is negative belongs to the
waiting flit of that output and class. There is at most one such flit for
each output and class, because a second match needs the count to reach 1
first.

Class allowed at an output
~~~~~~~~~~~~~~~~~~~~~~~~~~

Let ``waiting[o]`` be the number of matches of output ``o`` made up to
cycle A-2 that had no credit and whose credit has not counted by cycle A-1.
The match of cycle A-1 is not yet known there. Class
``c`` is allowed at output ``o`` in cycle A when stop is clear and either:

* ``waiting[o]`` is below ``SKID_DEPTH``, or
* low is clear (count of two or more), or
* output ``o`` made no match of class ``c`` in cycle A-1.

In the last two cases the count, less the match of cycle A-1, is at least 1,
so the match has a credit. A class with one credit left is therefore still
served while another class of that output is waiting, as strict priority of
the control class needs.

Skid and output order
---------------------

Each output has ``SKID_DEPTH`` skid entries in every tile. The top level
holds each entry's state (occupied, class, credited, age). A flit reaches the
crossbar of its output in cycle A+4. In that cycle:

1. If any skid entry holds a credited flit, the oldest one loads the output
   register, and the crossbar flit, if any, loads that same entry.
2. Otherwise a crossbar flit that has its credit loads the output register.
3. Otherwise a crossbar flit without credit loads the free skid entry with
   the lowest number.

A flit without credit waits until the credit of its class counts. If its
``credit_return`` pulse arrives in cycle t, the flit is on ``out_flit`` in
cycle t+5, plus one cycle for every older credited entry of that output
that leaves first. This holds also when the credit counts while the flit is
still on its way to the crossbar: the decision for cycle A+4 is made in
cycle A+2 from the state at the end of A+1, so the flit enters a skid entry
and leaves from there. A crossbar flit that takes an entry freed in the same
cycle becomes the youngest entry.

It follows that:

* No flit leaves an output without a credit of its class.
* A credited flit waits at most ``SKID_DEPTH`` cycles in the skid. A flit
  that has its credit when it reaches the tile leaves at most 2 +
  ``SKID_DEPTH`` cycles after it is on ``in_flit``. A flit that waits for its
  credit leaves at most 4 + ``SKID_DEPTH`` cycles after its ``credit_return``
  pulse, by the release rule above.
* Flits of one class leave an output in the order of their matches. Across
  classes the order is free.
* The skid never overflows: the number of occupied entries of an output
  never exceeds ``SKID_DEPTH``.
* A grant and a credit return of the same output and class in one cycle both
  count. The credit serves the waiting flit, if there is one, before the new
  match.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 30 40

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 4 cycles of ``clk``. In test mode also 4 cycles of ``test_clk``.
     - Request tracker, allocator, credit counts (held at ``CREDIT_INIT``),
       skid state, flit pipeline, grant and output registers, ``scan_en``
       retiming, shift-clock generator. Also the port rows' VC queues,
       output buffers and credit state.
   * - ``presetn``
     - 4 cycles of ``pclk``, with ``clk`` running at 1.0 GHz, which covers
       the four ``clk`` edges of its entry into the core.
     - APB registers, both halves of the configuration crossing, and the
       core's copy of the configuration.

``rst_n`` asserts the core reset at once in a synchroniser, which drives one
registered copy for each group of registers. The copies fall at the first
rising edge of ``clk`` after ``rst_n`` falls, or at the second if ``rst_n``
falls close to that edge, and the registers, which have a synchronous reset,
clear at the edge after that. Every register is one copy away from the
synchroniser, so all of them leave reset on the same edge. On entry each
copy falls at the first or the second edge.

* From the third rising edge of ``clk`` after ``rst_n`` falls until the
  core leaves reset, the core grants nothing, ignores ``req_*``, ``in_flit``
  and ``credit_return``, and drives ``out_valid``, ``out_class``,
  ``gnt_valid`` and ``gnt_vc`` low. These outputs fall at the second or the
  third edge, depending on where ``rst_n`` falls in the cycle, and not with
  ``rst_n`` itself. Flits in flight are dropped, on both sides of the core
  together. The tiles have no reset, so commands already in their registers
  still act: ``out_flit`` may change in the four cycles after ``rst_n``
  falls while ``out_valid`` stays low.
* The minimum length of ``rst_n`` covers this entry: up to two edges for the
  copies to fall, one for the registers to clear and one for the tiles' last
  command, so four rising edges of ``clk``.
* The core leaves reset by the fourth rising edge of ``clk`` after ``rst_n``
  rises. The synchroniser releases at the second edge, the copies at the
  third, and the registers take their first new values at the fourth. A
  head shown from the first cycle after the release on is taken when the
  core leaves reset, because heads are levels.
* ``rst_n`` alone does not touch the configuration. The counts load
  ``CREDIT_INIT`` at every edge while the core is in reset, for the last
  time at the third rising edge of ``clk`` after ``rst_n`` rises. Three or
  four rising edges of ``pclk``, the one at which ``apb_pready`` rises
  included, follow the ``clk`` edge at which the core's copy of a write
  loads, so a write that completes shortly after the release may still be
  in the counts:

  * A ``CREDIT_INIT`` write whose ``apb_pready`` rises before ``rst_n``
    rises is the value that the counts start from.
  * A write whose ``apb_pready`` rises after the fourth rising edge of
    ``pclk`` that follows the fourth rising edge of ``clk`` after the
    release takes effect at the next reset.
  * For a write whose ``apb_pready`` rises between these two points, the
    counts may start from either value.

* ``presetn`` reaches the core's copy of the configuration through a
  two-flop synchroniser on ``clk``, for its fall as for its rise. The copy
  takes its reset values at the third or the fourth rising edge of ``clk``
  after ``presetn`` falls, every register at the same edge, and loads no
  write before the third or the fourth rising edge of ``clk`` after
  ``presetn`` rises.
* ``presetn`` alone returns the configuration to its reset values while
  traffic goes on. The counts keep their values, and weights 0 and
  ``GRANT_EN`` = 1 apply from the cycle after the edge at which the copy
  takes its reset values.
* When ``presetn`` falls before the counts' last load after a release of
  ``rst_n``, the counts start from the reset value of ``CREDIT_INIT`` if
  that load comes at the fifth or a later rising edge of ``clk`` after
  ``presetn`` falls, from the value written before if it comes earlier
  than the fourth, and from either at the fourth. All counts of a class
  start from the same value.
* While ``presetn`` is low the APB slave accepts no transfer:
  ``apb_pready`` stays low. A transfer that starts in the first cycle after
  the release completes once the slave is out of reset.

APB registers
-------------

Every access takes at least three ``pclk`` cycles. An access to ``ID``
takes three cycles and any other five or six, with ``clk`` at 1.0 GHz,
counted from the setup phase to the cycle in which ``apb_pready`` is high.
Except for ``ID``, each
access crosses to ``clk`` and back, and ``apb_pready`` rises only when the
core's copy has taken a write or given the read data. A completed write is
therefore in effect in the core. Accesses complete while the core is in
reset, as long as ``clk`` runs. An access to an unmapped address, or a write
to a read-only register, completes with ``apb_pslverr`` = 1, writes nothing
and reads 0.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 12 50

   * - Offset
     - Register
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5842_0001
     - Identification.
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0001
     - Bit 0 ``GRANT_EN``: the allocator makes matches. Cleared, it makes
       none, and flits already matched still leave.
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0001
     - Bit 0 ``CORE_RESET``: the core is in reset, as seen on ``clk``
       during the read. It reads 1 from the second or third rising edge of
       ``clk`` after ``rst_n`` falls until the core leaves reset.
   * - 0x010 + 4c
     - ``CREDIT_INIT[c]``
     - RW
     - 0x0000_0010
     - Bits 5:0: credits of class ``c`` at every output after ``rst_n``.
   * - 0x100 + 4o
     - ``WRR_WEIGHT[o]``
     - RW
     - 0x0000_0000
     - Bits 3:0 class 1, 7:4 class 2, 11:8 class 3. A data class keeps the
       turn for up to weight + 1 matches.
   * - 0x200 + 4(4o + c)
     - ``CREDIT_COUNT[o][c]``
     - RO
     - 
     - Bits 7:0: the credit count in two's complement, -1 to 126, sampled
       on ``clk`` during the read. Bits 31:8 read 0. While the core is in
       reset it reads ``CREDIT_INIT[c]``.
   * - 0x300 + 4o
     - ``SKID_STATUS[o]``
     - RO
     - 
     - Bits 1:0 the number of occupied skid entries, bits 5:4 the number
       of matches without credit whose credit has not counted (in flight or
       parked). Both are sampled from the top level's skid state, which runs
       two cycles ahead of the tiles, and read 0 while the core is in
       reset.

* A write that changes a value in use takes effect in the cycle in which the
  core's copy loads, before ``apb_pready`` rises. A weight change applies at
  the next data-class match of that output, and a turn whose count already
  reaches the new weight ends there.
* A new ``CREDIT_INIT`` does not change the counts until the next ``rst_n``.
  Resets gives the rule for a write close to the release of ``rst_n``.
* Bits not listed read 0 and are ignored on write.

Test mode
---------

With ``test_mode`` set, the four shift phases replace ``clk`` and ``pclk``.
Each phase is ``test_clk`` divided by four, and phase ``n`` rises 2.5 ns
after phase ``n-1``.

.. list-table::
   :header-rows: 1
   :widths: 16 50

   * - Phase
     - Clocks
   * - ``shift_phase0``
     - The top level (both domains), ``u_tile0``, ``u_tile1``
   * - ``shift_phase1``
     - ``u_tile2``, ``u_tile3``, and the top's ``scan_en`` retiming
       for them
   * - ``shift_phase2``
     - ``u_tile4``, ``u_tile5``, and the top's ``scan_en`` retiming
       for them
   * - ``shift_phase3``
     - ``u_tile6``, ``u_tile7``, and the top's ``scan_en`` retiming
       for them

* ``rst_n`` is timed as a synchronous input to ``test_clk`` in test mode.
  No phase rises while it is low: the phases that are high fall at the first
  rising edge of ``test_clk`` after it falls, and all four then stay low. If
  it rises before rising edge n of ``test_clk``, ``shift_phase0`` first
  rises at edge n+2, and phases 1, 2 and 3 follow at edges n+3, n+4 and n+5.
  ``rst_n`` must stay high through shift and capture.
* The core reset runs on phase 0. Counting phase-0 edges from the release of
  ``rst_n``, the synchroniser releases at edge 2, the reset copies at edge 3,
  and the core leaves reset at edge 4. Because no phase rises while
  ``rst_n`` is low, a reset asserted in test mode alone reaches the copies
  only at edge 1, and the registers then clear at edges 2 and 3.
* ``scan_en`` is sampled by ``shift_phase0``, and reaches the flops of phases
  1, 2 and 3 at their next rising edge after that, in that order. A value
  sampled at phase-0 edge k, from edge 4 on, therefore governs edge k+1 of
  every phase.
* The retiming flop of each phase runs on that phase and is cleared by the
  core reset, so the retimed ``scan_en`` is 0 until the core leaves reset.
  The first four rising edges of every phase after the release are
  therefore capture edges. This needs the retiming flops cleared before the
  release, which ``rst_n`` does when it is asserted for its minimum length
  with ``clk`` running, before ``test_mode`` is set. After a reset asserted
  in test mode alone, the first two edges of every phase may shift or
  capture, and edges 3 and 4 capture.
* Each chain's ``scan_in`` is sampled, and its ``scan_out`` changes, on the
  phase that clocks the chain. The top-level chains use phase 0.
* Capture uses the same clocks with ``scan_en`` low. In capture,
  ``gnt_*``, ``out_valid`` and ``out_class`` follow the transfer rules in
  cycles of ``shift_phase0``. ``out_flit`` is not specified in test mode.

Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding below came with a
failing case worked by hand. The plan was changed as stated, and no target
was eased. A second round of cases, found later by reading the plan and the
requirements, is listed in its own table. The last column names the test or
run that covers each finding.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With ``SKID_DEPTH`` 1, output 5 over-grants class 3 after its last
       credit. A rule that stopped the whole output while the skid was full
       left a control-class head waiting for a class-3 credit with no bound.
     - blocker
     - While the skid is full, only classes that cannot be over-granted are
       allowed, so classes with credit pass the waiting flit.
     - Murphi DR-1 property; bench run ``starve`` (control-class wait bound).
   * - DR-2
     - Input 4 has VC0 and VC2 for output 6, class 1. After VC0 is granted,
       the stale head of VC0 kept the request alive and VC0 could be chosen
       again, sending its next flit to the wrong output.
     - major
     - The VC is chosen among unmasked VCs, and the allocator masks the
       match of the previous cycle.
     - Bench run ``vc_pair``; cycle model comparison.
   * - DR-3
     - A 12 um centre channel (about 1,030 um2) could not hold the tracker,
       counters and allocator (at least 935 um2 before repair cells).
     - blocker
     - Tracker, counters and flit control sit in the north and south
       channels beside their pins. The centre channel holds only allocator
       logic.
     - Channel utilisation in the floorplan check of the placed top.
   * - DR-4
     - The original allocation order took 28 to 31 gate levels plus wire,
       970 to 1,060 ps at SS against about 800 ps available.
     - blocker
     - Heads are decoded into registered request bits at the boundary, the
       four class arbiters run in parallel, the class is picked last, and
       the VC choice is computed beside the arbitration.
     - Placed timing of the top at SS, worst path of the allocation loop
       recorded in runs/.
   * - DR-5
     - A single ``scan_en`` pin timed against phase 0 reached phase-1 flops
       after their edge.
     - major
     - ``scan_en`` is registered on phase 0 and retimed once for each
       later phase by a non-scan flop, forced low outside test mode.
     - Test-mode bench (order of effect at the ports); tile shift simulation.
       Capture timing at the top and flat has not run.
   * - DR-6
     - The shift-clock generator left reset through a synchroniser fed by
       an untimed ``rst_n``, so the tester could not know which
       ``test_clk`` edge gave the first phase-0 edge.
     - major
     - ``rst_n`` is timed against ``test_clk`` in test mode, the
       specification states the first phase-0 edge, and ``rst_n`` stays high
       through shift and capture.
     - Test-mode bench (first phase-0 edge after ``rst_n``); shift and
       capture SDCs under the tile's sign-off.
   * - DR-7
     - ``CREDIT_INIT`` written during core reset never took effect, because
       the ``clk`` half of the crossing was held in ``rst_n``.
     - major
     - The ``clk`` half of the crossing and the configuration copy are
       reset by ``presetn`` synchronised into ``clk``. Counts are held at
       ``CREDIT_INIT`` during ``rst_n``.
     - Bench run ``credit_init``.
   * - DR-8
     - ``rst_n`` alone in mid-traffic dropped flits and credits, leaving the
       counters above the real buffer space.
     - major
     - ``rst_n`` also resets the port rows' flit side, so both sides start
       empty with counts equal to the buffer space.
     - Bench run ``reset_core``.
   * - DR-9
     - Point feeds at each bump gave about 3.7% of drop at the top, above its
       share.
     - major
     - Feed points along the M9 straps under each pad, a wide M8/M9 mesh,
       and shares of 0.6% in the tile and 2.4% at the top at 1.25 times full
       load, checked at full load as 0.48% and 1.92%.
     - Sign-off ``ir`` at both levels; shift-window IR script.
   * - DR-10
     - A flit parked for credit waits far longer than four cycles, and with
       a depth of two the release order contradicted itself.
     - major
     - Credited skid entries leave oldest first and before crossbar flits.
       A credited flit crosses the tile in at most 2 + ``SKID_DEPTH``
       cycles, counted from the later of its arrival and its credit. The
       release bound is stated as a number.
     - Murphi models at depths 1 and 2; bench assertions on tile latency and
       release bound.
   * - DR-11
     - The power workload offered 0.625 flits per cycle, above the
       allocator's saturation, so queues grew without bound.
     - minor
     - The workload measures throughput with inputs backlogged, then offers
       full load (0.5 flits per cycle) with bounded queues for the power
       window. Line rate needs two VCs of a port.
     - Bench run ``workload``.
   * - Not changed
     - Setting the skid depth by behaviour rather than by cell count.
     - 
     - Both depths are correct designs and the requirements make the depth
       the sizing parameter, so it is set from the first cell count.
     - Murphi models at both depths.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Inputs 0, 1 and 2 keep requesting output 5, class 1. Input 0 has VC0
       and VC1 with such heads and VC0 is refilled. The lowest-numbered VC
       rule picks VC0 at every grant, so VC1 and the flits behind it starve.
     - major
     - The VC is chosen by a served bit per VC: the lowest-numbered VC of
       the head whose bit is clear, or the lowest if all are set, which
       clears the others. Matches to other outputs do not move the choice,
       and a head is granted within seven matches of its input, output and
       class.
     - Bench run ``vc_pair`` with its ``vc_starve`` cases, and the bench's seven-match
       bound in every run.
   * - R2-2
     - ``SKID_DEPTH`` 1, a class-1 flit parked at output 3 with no class-1
       credit coming, and the control class at a count of 1. Its low bit
       barred it, so control waited without bound.
     - major
     - While the skid is full, a class with stop clear is also allowed when
       the output made no match of that class in the previous cycle,
       because its count is then exact.
     - Murphi models at depth 1 with a control credit of 1; bench run
       ``starve`` (skid-full rule for each class in turn, control-class wait
       bound). No directed bench case at depth 2 with the control class at a
       count of 1.
   * - R2-3
     - Posted ``CREDIT_INIT`` writes completed before their handshake, so
       software could release ``rst_n`` before the last value reached the
       core.
     - major
     - Every access except ``ID`` completes only after the ``clk`` side has
       taken the write or given the read data. That side is not held in
       ``rst_n``.
     - Bench run ``credit_init``.
   * - R2-4
     - With the whole allocator in the centre channel, each end of the
       channel carries about 664 wires against 770 raw tracks. The measured
       allocator (2,297 um2) is also twice the channel's area.
     - major
     - The control of ports 0 to 7 sits in the north channel around the
       centre and that of ports 8 to 15 in the south channel, crossing the
       strip on M7 over the two central tiles.
     - Top placement and global route (``runs/core-place-1.rst``); still
       open, see R3-1.

Review of the changed plan
--------------------------

The plan was reviewed again after the changes listed in the implementation
plan (Where the plan was changed), by a reviewer who read only the
requirements, the plan and the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - Input 9 wins output 2: the loop ran from the south tracker's
       registers through a decode, across the strip to the north
       scheduler, back to the south acceptor and across again to the
       pointers, with no budget for the crossings.
     - major
     - The request bits are registered beside their schedulers, which
       removes the decode and one crossing from the loop. A placed budget
       of the remaining crossings is still open.
     - Top placement; open in ``signoff/pending``.
   * - R3-2
     - Tile chains of 371 flops and top chains of 322 differ by 13%.
     - major
     - Ten top chains of 398 to 399 flops, within 10% of the tile's.
     - Floorplan check on the stitched top.
   * - R3-3
     - The ``scan_en`` retiming flops had no reset, so the first edge of
       every phase after reset used an unknown ``scan_en``.
     - major
     - The retiming flops clear with the test-clock reset, and the
       specification states the one-edge lag.
     - Four-state simulation of the generator; test-mode bench.
   * - R3-4
     - The strip was 5.23:1 against about 6:1.
     - major
     - A tile of 296 rows (79.92 um) at the same utilisation gives about
       6:1.
     - Floorplan check of the top.
   * - R3-5
     - With two waiting flits credited in one cycle, the younger left at
       t+6, beyond a bound of 2 + ``SKID_DEPTH`` counted from its credit.
     - minor
     - The bound is counted from ``in_flit`` for a credited flit and is 4
       + ``SKID_DEPTH`` after the credit pulse for a waiting one.
     - Bench release-bound assertion.
   * - R3-6
     - The reset synchroniser asserts at once, so outputs may fall one
       edge later than the specification promised.
     - minor
     - The specification allows the first or the second edge.
     - Bench reset runs.
   * - R3-7
     - A ``CREDIT_INIT`` write completing at the reset release had no
       stated outcome.
     - minor
     - A write counts if it completes before ``rst_n`` rises.
     - Bench run ``credit_init``.
   * - R3-8
     - The plan still described the old tracker in two places.
     - minor
     - Rewritten.
     - 
   * - R3-9
     - Capture from the top (phase 0) to tiles 2 and 3 has 2.5 ns, and the
       phase trees have no target for their insertion delays.
     - minor
     - Open: capture timing at the top has not been run on a clock tree.
     - Top capture timing; open in ``signoff/pending``.

Review of revision 2 (closing the top)
--------------------------------------

The plan's second revision (Closing the top, in the implementation plan) was
reviewed by a reviewer who read the requirements, the plan with that revision
and the plan as built, and worked cases through the revision. Each fault below
changed the plan. The last column names the run or test that covers the fix,
and says what it has not covered yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - The fifth placement's allocation loop misses by 21.5 ps at SS with
       ideal clocks. With a real tree the top's flops sit at the tap delay
       plus the tiles' 234 ps of insertion, and where launch and capture
       share no leaf the 5% OCV on both costs about 23 ps more, so the loop
       would stand near -45 ps before any global-route detour.
     - blocker
     - The loop leaves placement with at least +30 ps at SS with ideal
       clocks, OCV and uncertainty in. Its registers hang from one tap and
       share their leaf tree as far as fanout allows.
     - ``runs/core-place-7.rst``: +32.1 ps at placement. Read again after
       the trees in ``runs/core-cts-3.rst`` (trial g): -120.4 ps, open. One leaf tree did not balance over the loop's span, so its
       registers share the structure down to their hubs, not one leaf.
   * - CR-2
     - The ``scan_en`` retiming flop of a phase, clocked straight from its
       tiles' tap, leads their flops by the tiles' 234 ps of insertion: a
       phase spread of about 234 ps against 100 ps, and a mean arrival that
       leaves the tiles' port registers 234 ps away. Phase 0 also clocks the
       APB registers through ``u_pclk_mux``, which was not at the root. In
       function mode the flop runs on ``clk`` behind its mux but cleared by
       the test-clock reset, a crossing that was not listed.
     - blocker
     - The flop's clock passes a delay matched to the tiles' insertion at
       SS and FF; the flop is cleared by the core reset; ``u_pclk_mux``
       sits at the root and drives a branch of the same structure.
     - ``make core-clock-report`` on the tree stage (``runs/core-cts-3.rst``):
       phases 1 to 3 spread 2.7 to 3.9 ps at SS and 10.2 to 10.7 ps at FF;
       ``make core-reset-x`` passes. The phase-skew check and the
       sign-off's crossings on a routed top are not run yet.
   * - CR-3
     - With only the mux outputs declared exclusive, a test-mode
       ``in_flit`` delay on ``shift_phase1`` (launched at 2.5 ns) is
       captured by the ``clk`` copy at 3.0 ns: about -65 ps of false setup
       on 4,096 flit inputs, so the repair leaves the real shift-mode hold
       miss there alone. With ``test_mode`` free the retimed ``scan_en``
       nets are timed at 1 GHz.
     - major
     - The implementation constraints group the clocks by mode at their
       masters as physically exclusive, cut scan paths and the retimed
       ``scan_en`` nets for ``clk``, and before any repair compare on
       sample endpoints the merged slack with the worse per-mode figure.
     - ``check_merged: PASS`` on 812 figures, and the per-mode table
       before and after the repair in ``runs/core-cts-3.rst``.
   * - CR-4
     - ``rst_n`` rises at t = 0 and a write that lowers ``CREDIT_INIT[1]``
       from 16 to 2 reaches the core's copy at 1 ns. The counts are held at
       ``CREDIT_INIT`` until the core leaves reset, 3 + N edges later with N
       reset pipeline stages, so the RTL starts from 2; ``apb_pready`` rises
       at least 10 ns later, so the rule "counts if it completes before
       ``rst_n`` rises" has the model start from 16, and the grants differ.
     - major
     - The specification states that between the release of ``rst_n`` and
       the counts leaving reset plus the write's acknowledge latency either
       value may be used, and the bench accepts both there; outside that
       window the rule stands.
     - Bench run ``credit_init``: 21 rounds with writes before, inside and
       after the window, passing (function check of commit 3476843).

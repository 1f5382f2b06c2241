Four defects mended and the top laid out again
===============================================

Starting point: db39298, the top of ff436ff (``core-route-7.rst``), which
routed without markers. Four defects of the design were mended in 508aa97
(a VC that starves behind another VC of its input, shift phases 2 and 3
rising when ``rst_n`` falls in test mode, credit counts that wrap within
the credit bound, ``presetn``'s assertion entering ``clk`` logic without a
synchroniser); the tests and their results before and after are in its
commit message. This record keeps the layout runs that followed. The top
of 508aa97 does not route clean.

The served bits and the top's size
----------------------------------

The VC choice now keeps a served bit per VC. Every run below ended its
synthesis estimate on a path into these bits (from the schedulers'
registers through the accept to ``served``), 13 to 68 ps short with the
synthesis wire allowance, and the synthesised size of the top moved by
several percent with each change of the text. The top before the mends
had 34,232 cells and 4,256.4 um2 (``rtl-freeze.rst``).

.. list-table::
   :header-rows: 1
   :widths: 36 12 10 12 12 18

   * - Form (synthesis)
     - Cells
     - um2
     - Overflow placed
     - After the trees
     - Router markers
   * - served bits chosen per output, like the old pointer
     - 36,555
     - 4,515.4
     - 5,395
     - 
     - 12,893 at iteration 4, stopped
   * - served bits selected by the granted VC's number (508aa97)
     - 33,615
     - 4,184.1
     - 1,001
     - 1,182
     - 918, 748, 701 after three calls; 719 after the ECO's mend
   * - 508aa97 with the credit and APB changes below
     - 35,449
     - 4,329.0
     - 2,309
     - 2,802
     - 7,585 at iteration 3, stopped
   * - 508aa97 with the credit change alone
     - 36,355
     - 4,372.9
     - 5,335
     - 
     - stopped before routing

Four more syntheses of the third form, outside the flow (own sessions):
goal area 35,355 cells, effort medium 39,059, and two other seeds 37,991
and 36,153. Two forms failed the synthesis script's SLVT bar of 28%
(508aa97 with the APB change alone 29.3%, with the APB change and both
credit tests on one bit 38.8%), and one with the served bits selected per output from the
granted VC of each output reached 40,714 cells. None of these was laid
out.

The route of 508aa97
--------------------

The route kept 701 markers after three router calls (245 shorts, 213
end-of-line keep-outs, 96 end-of-line spacings, 75 cut spacings), 418 of
the 554 that the report places between x 200 and 240 um and below y 20
um: the south channel under ``u_tile2``, beside the south credit
counters, on nets of the counters and of the repair's buffers around
them. On the global routes the worst endpoints were the counters' stop
and low bits (-288.5 ps at ``u_credit_south.credit_stop[9]``) and the
APB read data (-92.2 ps): the count held plus one needs a zero test of
seven bits where the signed count had used its sign bit, and the read
path a decrement after the 64-to-1 selection.

Tried and not taken: stop and low chosen from compares of the present
count by the count's direction, the credit and waiting tests on the
count's lowest bit (stop set leaves only 0 and -1), and the decrement
moved to the ``pclk`` side. Bench, coverage and mutants passed with them,
but the synthesis of the whole top grew (rows three and four above) and
the placements overflowed more, with the congestion then under
``u_tile4`` at the south end of the centre channel.

The ECO's renaming of nets that carry an instance's name (the clock
structure) ran only on a clean route, so the first sign-off of this
layout could not read its final netlist for the gate simulation; the
renaming now runs on any route (2439e8e, 271 nets).

Sign-off of the final layout of e911477
---------------------------------------

``make signoff CORE_SIGNOFF_ONLY=...`` (every check of the top but the
constraint audit; ``scripts/signoff.sh``) at e911477, in a build of its
own from the committed flow, 85 min. The ECO stage ran again first, for
the renaming of 2439e8e.

.. code-block:: text

   PASS  tile-signoff     SIGNOFF PASS xbar_tile: 27 passed (record 21 of 21)
   FAIL  core-signoff     SIGNOFF FAIL xbar_core: 18 passed; failed: gatesim,
                          routing, drc, lvs, electrical; open: slack, record
   PASS  core-floorplan-check   13 of 13 (chains 398 to 399, SLVT 16.1%)
   FAIL  tile-floorplan-check   no build/xbar_tile/floorplan.def
   PASS  tile-equiv, core-equiv (final netlist EQUIVALENT), core-reset-x,
         tile-scan-shift, core-scan-shift (106 chains, 47,960 bits,
         39,567 flops known), core-clock-report, core-phase-skew,
         tile-shift-ir, core-shift-ir
   FAIL  core-flat-timing       func setup -170.0 ps SS; shift hold -44.8 ps SS
   FAIL  core-constraint-check  1 unconstrained endpoint in each mode

From the top's report:

.. code-block:: text

   setup/func/SS   -179.9 ps, 1,064 of 17,588 endpoints, TNS -37.4 ns
                   (match_valid of output 2 to u_credit_north.credit_low[8])
   hold            -13.3 ps SS, -6.3 ps TT (SI pins, south skid control),
                   -11.6 ps FF func (req_dest to the north tracker),
                   -9.8 ps FF shift and capture (APB read hold)
   electrical      91 / 46 / 25 pins over slew at SS / TT / FF
   routing         719 markers; drc 151 markers in 9 judged rules;
                   lvs 158 shorts
   crossings       12 of 12; power 97.9 mW; ir 0.519% / 0.518%
   mutants         29 of 30, control 20 of 20; coverage 100%

The gate simulation of the final netlist failed the test-mode run from
every start on ``apb_prdata`` 0x00000004 outside a read response: the new
reset-during-shift step shifts the top's chains, and the APB slave's flops
then hold scan data. The bench's APB monitor now rests from such a shift
until ``presetn`` (87798e5); ``signoff run --only gatesim`` on the same
layout then passed 24 of 24. The tile's floorplan check found no
floorplan DEF, which the tile's final target does not keep;
``scripts/signoff.sh`` now writes the floorplan and placed DEFs first, and
the check run that way by hand passes 13 of 13. The constraint check's
endpoint is the first stage of the ``presetn`` synchroniser on ``clk``: the
constraints bound ``presetn`` by ``set_max_delay`` from the port without an
input delay, which the timer does not take for a data pin, and the
sign-off's audit, tried again on this layout (``signoff/pending``), lists
the same endpoint. Mending it changes constraints that the floorplan's
stamp holds, so it waits for the next layout.

What is open
------------

* The top's route: 719 markers, so routing, DRC and LVS fail and the
  extraction is the stand-in's (``tools/README.rst``); the ECO's drivers
  and SI delay cells did not run, so slew and the SI pins' hold miss.
* The ``presetn`` synchroniser's first stage has no timing bound in the
  constraints. The credit
  counters' stop and low and the APB read path are slower than before the
  mends, and the synthesised size of the allocator swings with its text.
  A form of the served bits whose update leaves the loop's last stage
  (selected from registers one cycle later, which the rules allow only if
  the choice in the next cycle cannot see the change) or the floorplan's
  south channel are where the next runs should start.
* Every trial above ran in a build of its own from the committed flow,
  the syntheses of the last paragraph in own sessions on four threads.

Whole sign-off of the routed top
================================

Commit f71097f, ``signoff run signoff/xbar_core.toml -j 4 --out
build/signoff/xbar_core`` on the layout of ``core-route-1.rst``. The run
started at 13:02 and had not ended when this record was written at 13:40
(the slow-corner timing audits and the DRC windows were still running), so
the checks that had reported are listed here, by class, with their figures.
Every other check of the run stands in ``signoff/pending``.

.. code-block:: text

   PASS  lock, size, design, coverage, bench
   FAIL  antenna, placement, grid, macros, equiv, parasitics, corners, gatesim:
         only their pending rows failed ("nothing fails under the pending row")
   OPEN  structure    4 of 6 items passed
   OPEN  crossings    3 of 6 items passed
   OPEN  power, ir    0 of 1 items passed
   OPEN  lvs          6 of 7 items passed
   OPEN  slack        42 of 72 items passed
   OPEN  electrical   10 of 19 items passed
   OPEN  rtl          3 of 6 items passed
   OPEN  routing      4 of 44 items passed

Failures by class
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Class
     - Figures and cause
   * - setup
     - func SS -1.673 ns, 6,842 of 17,545 endpoints (``req_class[91]`` to a
       request bank register); TT -0.954 ns; FF -0.565 ns. Detours of the
       shorted routes come on top of the loop's miss.
   * - hold
     - func SS -250 ps at 722 endpoints (request bank QN to SI, the top's
       tree skew); output hold -179 ps at 7,782 of 8,307 outputs (tile
       ``out_flit`` straight to the ports).
   * - recovery, removal
     - ``rst_n`` into the core's reset synchroniser -566 ps at SS; the shift
       generator's reset into its retiming flops -38 ps at FF.
   * - electrical
     - 1,302 pins over the slew limit at SS; worst ``test_mode`` at
       ``u_tile7`` and ``u_clk_mux3``, 2.21 ns against 0.32 ns: the port
       buffering skips inputs under case analysis, so ``test_mode`` crosses
       the strip unbuffered.
   * - routing
     - the router's markers of ``core-route-1.rst`` by rule and layer
       (corner spacing 5,309, cut shorts, end-of-line, shorts).
   * - lvs
     - 715 shorts between nets in the GDS.
   * - rtl
     - 3,450 of 3,464 registers' next states and 42 outputs differ with
       ``scan_en`` = 0. The top's SE pins now take the enable retimed in
       the shift-clock generator, which is a register and not the constant
       port; this is the likely cause and was not confirmed.
   * - structure
     - 15 constant outputs (``apb_prdata`` high bits) and 22 unread inputs
       (``apb_paddr[1:0]``, high ``apb_pwdata`` bits) not yet listed under
       ``[[allow]]``.
   * - crossings
     - 2,746 crossings in func and 4 in shift and capture with no
       ``[[crossing]]`` entry, among them ``presetn`` and ``rst_n`` into their
       synchronisers.
   * - power, ir
     - not measured (0 of 1 items): the configuration named the power
       workload as ``test=workload`` where the bench's run is
       ``test=workload,seed=1``. The name is corrected after this run and
       not yet run again.

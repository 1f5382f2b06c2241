First routed top
================

Commit f71097f, ``make core-final`` after ``core-cts-1``, four
threads. The top is routed however dirty, so that every sign-off check can
run once on a real layout. It is not a layout to hand over.

Changes against the clock-tree record
-------------------------------------

* A first global route ran the flow's setup and hold repair on the global
  routes with the hold cap of 10%. The overflow grew from 61k to 215k tracks
  and setup on the global routes fell to -2.1 ns, so the run was stopped.
  The repair on the global routes now mends slew and load only, and hold
  repair in the test modes is capped at 2% of the cells per call (5% in the
  functional mode).
* The detailed router removed only about 10% of its violations in each of
  its first four passes (344k, 344k, 309k, 304k), so it now stops after six
  passes and the routes keep their violations.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 50 30

   * - Figure
     - Value
   * - Setup WNS, TNS after the tree and functional repair (placement parasitics)
     - -404.6 ps, -123.7 ns
   * - Hold buffers added after the tree
     - 3,230 functional, 2,744 in shift and capture
   * - Global-route overflow
     - 35.7k tracks (placed cells alone: 20.4k)
   * - Setup WNS on the global routes
     - -1,689 ps
   * - Router violations after six passes
     - 246,777 (92k shorts, 57k end-of-line keep-out on M2 and M4)
   * - Extraction
     - refused: 31,403 faults of the layout, so no SPEF
   * - GDS with the eight tiles merged
     - written, 194 MB

.. code-block:: text

   Violations left: 32462 Short on M2, 25281 Short on M6, 24235 Short on M4,
   21229 Lef58EolKeepOut on M4, 20232 Lef58EolKeepOut on M2, 14785 Cut Spacing on V6
     362 at ( 337.57 4.32 ) - ( 340.88 5.87 ): more nets than tracks
     355 at ( 336.05 1.44 ) - ( 339.88 2.79 ): more nets than tracks
     355 at ( 388.17 100.78 ) - ( 391.48 102.24 ): more nets than tracks

The worst places lie at the south and north ends of the centre channel and
in the north channel over ``u_tile4``: the loop region's cells, their hold
and slew buffers, the port buffers of the edge rows and the clock muxes
share the same channels. The routed picture is
``doc/images/xbar_core_final.png`` (openroad from the final DEF, scaled to
1,200 pixels wide).

Not run on this layout: extraction (refused), and with it the own flat
timing and phase skew checks, which need the top's SPEF.

Own checks on the final netlists
--------------------------------

* ``make core-scan-shift`` passes on the final top netlist with the routed
  tile netlist: 106 chains of 370 to 392 flops, 45,860 bits compared, and
  after the capture all 39,504 flops known (133 s).
* ``make core-reset-x`` with the final netlists passes: outputs low in
  reset and 500 cycles known from the third ``clk`` edge after ``rst_n``
  rose.
* ``make core-shift-ir``, ``core-flat-timing`` and ``core-phase-skew`` stop
  for want of the top's SPEF, as they must.
* With the top's parasitics estimated from its final placement (``make
  core-phase-skew FLAT_CORE_ESTIMATE=build/xbar_core/final/xbar_core.odb``,
  for development only), the flat spread within a phase is 41.2 to 48.5 ps
  at SS for phases 1 to 3, and 325.3 ps (SS) and 285.6 ps (FF) for phase 0,
  between a flop in ``u_tile0`` and the top's request bank: the top's own
  tree, not the tiles, breaks the 100 ps limit.

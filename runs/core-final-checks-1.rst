Own checks on the first routed top
==================================

Commits 05cd082 and 60fba80, on the layout of ``core-route-1`` (commit
f71097f), four threads a session.

Extraction
----------

The router's final report refuses the routed top (31,403 layout faults,
RCX-0577), so it kept no SPEF, and flat timing, phase skew and the top's
shift-window IR could not run. ``make core-spef`` now extracts the final DEF
with the platform's extraction rules in the stand-in extractor (see
``tools/README.rst``): 95,232 nets, 200 MB, written beside the DEF with a
note of its source. Nets whose wires touch another net's metal keep their
own segments, so their figures are approximate; the layout is the dirty one
of ``core-route-1``.

Flat timing (``make core-flat-timing``)
---------------------------------------

The top's netlist and SPEF with all eight tiles' routed netlists and SPEF,
one session per mode and corner. The check fails.

.. code-block:: text

   mode     corner parasitics setup_wns   setup_tns setup_fail  hold_wns    hold_tns hold_fail status
   func     SS     extracted    -1492.6  -1286178.6       3370    -391.2   -217517.5      2926 FAIL
   func     FF     extracted     -390.4    -52867.5        500    -339.4   -306957.6      6258 FAIL
   shift    SS     extracted      410.7         0.0          0    -348.9   -235408.2      6860 FAIL
   shift    FF     extracted      713.0         0.0          0    -298.8   -339190.6      8545 FAIL
   capture  SS     extracted      410.7         0.0          0    -348.9   -235408.2      6860 FAIL
   capture  FF     extracted      713.0         0.0          0    -298.8   -339190.6      8545 FAIL

Phase skew (``make core-phase-skew``)
-------------------------------------

The check fails on phase 0, whose registers are the top's flops and those
of ``u_tile0`` and ``u_tile1``; phases 1 to 3 (two tiles each) pass.

.. code-block:: text

   phase         corner registers earliest  latest  spread  limit status
   shift_phase0  SS         12823   1050.9  1419.8   368.9  100.0 FAIL
   shift_phase1  SS          8897   1083.0  1121.1    38.1  100.0 PASS
   shift_phase2  SS          8897    938.3   984.2    45.9  100.0 PASS
   shift_phase3  SS          8897    975.8  1009.6    33.8  100.0 PASS
   shift_phase0  FF         12823    628.6   929.8   301.2  100.0 FAIL
   shift_phase1  FF          8897    639.6   673.7    34.1  100.0 PASS
   shift_phase2  FF          8897    552.9   590.2    37.2  100.0 PASS
   shift_phase3  FF          8897    605.5   638.0    32.5  100.0 PASS

The earliest register of phase 0 is in ``u_tile0`` and the latest a
scheduler pointer of the top: the top's own tree (``core-cts-1``) puts its
flops up to 300 ps behind the tiles'.

Shift-window IR (``make core-shift-ir``)
----------------------------------------

Each 2.5 ns window charged with the phase that fires in it, at the typical
corner, from the bump feed points. The check passes. Its maps
(``doc/images/xbar_core_shift_ir_w*_vdd.png`` and ``_vss.png``) were
committed with this record and later replaced by those of ``core-route-4``
(``core-route-2.rst``).

.. code-block:: text

   window  rail  worst_mV  worst_pct  limit_pct  result  power_mW
   0       VDD   9.78      1.398      2.40       pass    48.92
   0       VSS   7.49      1.070      2.40       pass    48.92
   1       VDD   2.65      0.378      2.40       pass    22.19
   1       VSS   2.47      0.352      2.40       pass    22.19
   2       VDD   3.37      0.481      2.40       pass    22.41
   2       VSS   2.30      0.329      2.40       pass    22.41
   3       VDD   5.05      0.721      2.40       pass    23.10
   3       VSS   5.17      0.739      2.40       pass    23.10

Window 0 carries the top and ``u_tile0``/``u_tile1``; its worst point is at
a clock buffer of the top's tree.

Sign-off items mended in the configuration
------------------------------------------

``signoff run signoff/xbar_core.toml --only structure,crossings,rtl`` on the
same layout (60fba80): all three pass, where the whole run of
``core-signoff-2`` failed them.

* structure: the 15 constant read-data bits and 22 ignored address and data
  bits of the APB port are listed under ``[[allow]]``.
* crossings: the APB toggle handshake (request and acknowledge
  synchronisers, held address and data, read data) and both resets are
  listed.
* rtl: the scan flops' SE pins take the retimed scan enable, a register that
  the comparison starts from any state; holding them low with ``scan_en``
  makes all 3,464 registers' next states match.

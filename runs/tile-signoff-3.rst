Sign-off of the tile routed on M2 to M5
=======================================

Commit 83e4310, ``signoff run signoff/xbar_tile.toml -j 4 --out
build/signoff/xbar_tile`` on the tile of ``make tile tile-views``, after its
signals were moved off M6 so that the top can route over it (see
``core-place-4.rst``). Whole run, 14 minutes.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 334 s
   PASS  routing      6 of 6 items passed, 393 s
   PASS  ir           2 of 2 items passed, 487 s
   PASS  drc          3 of 3 items passed, 665 s
           note: 13958 markers lie in 9 rules that stock blocks break too, and are not judged
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - tile-signoff-2 (M2 to M6)
     - tile-signoff-3 (M2 to M5)
   * - Setup slack at SS, all modes
     - +292 ps
     - +303.9 ps
   * - Hold slack at FF, all modes
     - +9.4 ps
     - +9.7 ps
   * - Static IR drop at full load
     - 0.249%
     - 0.273% (1.91 mV), limit 0.48%
   * - Power
     - 8.39 mW
     - 8.24 mW
   * - Wire on M6
     - 
     - 0 um (155,314 um in all)
   * - Cell area
     - 3,842.8 um2
     - 3,831.9 um2

Global routing of the tile put 32% of the M4 tracks and 54% of M5 in use
(28% and 54% before), with no overflow. The abstract took the M6
obstruction off after finding no signal wire or via on M6. The IR maps in
``doc/images/xbar_tile_ir_*.png`` were drawn again from this run (``make
tile-ir-maps``).

Hand-off views from a clean checkout
====================================

``make views`` on a fresh clone of commit eb99cfb, with ``build/`` linked
to an empty folder, four threads (the router eight). It took 16 min 25 s
and ended without error. It built the tile from synthesis to its final
layout and views, the top to its final layout (the fifth route of
``runs/core-route-3.rst``, 31,974 router markers, the same count as in
the working build), and wrote:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Files
   * - ``build/views/xbar_tile``
     - ``xbar_tile.lef``, ``xbar_tile_pins.txt``, ``xbar_tile_slow.lib``,
       ``xbar_tile_typical.lib``, ``xbar_tile_fast.lib``, ``xbar_tile.v``,
       ``xbar_tile.spef``, ``xbar_tile.gds``, the three mode SDCs
   * - ``build/views/xbar_core``
     - ``xbar_core.odb``, ``xbar_core.def``, ``xbar_core.gds`` (tiles
       merged), ``xbar_core.v``, ``xbar_core.spef``, ``xbar_core.lef``,
       ``xbar_core_pins.txt``, ``xbar_core_slow.lib``,
       ``xbar_core_fast.lib``, the three mode SDCs
   * - ``build/views``
     - ``scan_chains.txt``: 106 chains, 39,535 flops

The top's final report refused to extract the layout with its shorts
(``RCX-0577``), so its SPEF comes from the stand-in extraction
(``make core-spef``), and its timing views rest on that SPEF. The top's
views are therefore those of a layout that is not clean.

On the same layout in the working build, ``make core-scan-shift`` ran on
both levels' final netlists and passed: 106 chains of 370 to 396 flops,
47,070 bits compared in the shift, all 39,535 flops known after capture.

Not done: the IR maps from the final layouts (they come from the
sign-off's ir tables, and the top was not signed off on this layout), the
release run of ``make signoff``, and ``signoff run --release``.

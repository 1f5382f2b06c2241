Tenth placement: grid, port rows, scan cut and tile allowance together
======================================================================

RTL 3476843 (with the simulation checks of d9f612f). ``make core-place``
and ``make core-boundaries``, four threads, on the flow of commits 360bce4
to 84ac54d: the grid of 360bce4, the control port
buffers in the centre channel's rows and the APB region at 0.45 (2b8c88b),
no function-mode path from ``scan_in`` (1f05d14), a repair round on the
legalised placement (3508436), and the tile with its flit input allowance
(commit 82c1c91: a delay cell in front of each flit input,
``runs/tile-signoff-4.rst``). The flit port
buffers at the top are ``BUFx2`` again (``runs/core-cts-4.rst``).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Ninth placement
     - Tenth placement
   * - WNS at SS, ideal clocks
     - +32.2 ps
     - +45.5 ps
   * - Allocation loop's worst path
     - +32.1 ps
     - +45.5 ps (``u_allocator.g_input[3].u_accept.vc_ptr[0]``)
   * - TNS
     - 0
     - 0
   * - Hold at FF
     - +8.0 ps
     - +8.9 ps
   * - Global-route overflow of the placed cells
     - 11,732 tracks
     - 4,534 tracks
   * - Congestion report by layer, M2 / M3 / M4 / M5 / M6 / M7
     - 4,468 / 67 / 2,568 / 33 / 5,011 / 1,050
     - 1,771 / 463 / 1,241 / 183 / 1,289 / 1,386
   * - Boundaries over 70%, worst
     - 9 of 42, 121.1%
     - 7 of 42, 114.7%
   * - Floorplan check
     - 13 of 13
     - 13 of 13
   * - Placed cells, SLVT share
     - 60,396, 14.4%
     - 60,696, 12.5%

The loop's margin at placement is back above the +30 ps that design review
CR-1 asks. The placement repair's first rounds ended at -325.6 ps before
legalisation moved nothing far; the extra round then met. Which change gave
how much was not taken apart on this placement: the same flow with the flit
port buffers in sites of ``HB4xp67`` width gave -6.5 ps and 5,818 tracks,
and without those sites +35.5 ps and 2,461 tracks (both with the tile views
of ``runs/tile-signoff-3.rst``).

Not done: the gate of no overflow on the placed cells is still missed
(4,534 tracks), and 7 boundaries stay over 70%.

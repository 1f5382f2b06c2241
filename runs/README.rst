Runs
====

One row per run that reached a layout stage. Slack is at SS with 5% OCV and
30 ps setup uncertainty, hold at FF with 8 ps. Clocks are ideal before the
clock tree. Area is the standard-cell area without fill and taps. The
records beside this table give the cause and the fix for each run that
decided something.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 9 9 8 10 6 12

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - tile-place-1
     - 399057b
     - placement, depth 1
     - +349.7
     - 0
     - +0.4
     - not run
     - not run
     - 3,011.6
   * - core-place-1
     - 4517939
     - placement and repair
     - -298
     - -121
     - +1.6
     - 326k tracks
     - not run
     - 3,670 (synthesis)
   * - core-place-2
     - da3fe94
     - placement and repair
     - -233.5
     - -101.2
     - 
     - 312k tracks
     - not run
     - 3,675.6 (synthesis)
   * - core-place-3
     - 3b0fd5b
     - placement and repair
     - -224.1
     - -62.3
     - +9.2
     - 194k tracks
     - not run
     - 4,074 (synthesis)
   * - tile-signoff-1
     - b375779
     - routed, filled, GDS
     - +281
     - 0
     - +8.7
     - 0
     - 0
     - 3,814.6
   * - tile-signoff-2
     - 3723c71
     - routed, filled, GDS, 296 rows
     - +292
     - 0
     - +9.4
     - 0
     - 0
     - 3,842.8
   * - tile-signoff-3
     - 83e4310
     - routed on M2 to M5, filled, GDS
     - +303.9
     - 0
     - +9.7
     - 0
     - 0
     - 3,831.9
   * - core-place-4
     - af37678
     - placement and repair
     - -162.4
     - -43.8
     - +6.9
     - 20.4k tracks
     - not run
     - 4,185.5 (synthesis)
   * - core-cts-1
     - af37678
     - clock trees and repair
     - -404.7
     - -124.0
     - misses at 9,639 ends
     - 
     - not run
     - 
   * - core-route-1
     - f71097f
     - routed (6 passes), filled, GDS
     - -1,689 (global routes)
     - 
     - not met
     - 35.7k tracks
     - 246,777 router markers
     - 
   * - core-route-2
     - 0073eff
     - routed (6 passes), filled, GDS
     - -1,517 (global routes)
     - 
     - not run
     - 40,387
     - 257,951 router markers
     - 
   * - core-route-3
     - b1a41f9
     - routed (6 passes), filled, GDS
     - -2,360 (global routes)
     - 
     - -124.3 (flat, FF)
     - 50,190
     - 308,491 router markers
     - 
   * - core-route-4
     - 7055fb6
     - routed (6 passes), filled, GDS
     - -2,305 (global routes); -2,034 sign-off
     - 
     - -26.1 (flat, FF); -79.5 sign-off SS
     - 73,213
     - 347,145 router markers
     - 
   * - core-place-5
     - ff5078d
     - placement and repair, long nets on M4 to M7
     - -21.5
     - -0.16
     - +6.0
     - 20.5k tracks
     - not run
     - 4,365.5 (synthesis)
   * - core-cts-2
     - 9da2857
     - clock trees, hold sessions, global route
     - -2,468.2 (trees); -3,885.8 (global routes)
     - 
     - -88.1 (FF, functional session)
     - 159,867
     - not run
     - 
   * - core-cts-2, cells kept
     - 7358235
     - the same, test-mode session keeping its cells
     - -1,062.8 (trees); -1,629.5 (global routes)
     - 
     - -88.1 (FF, functional session)
     - 85,856
     - not run
     - 
   * - core-place-6 (not taken)
     - cf7a450 and a trial region
     - placement and repair, accepts in the middle
     - -699.6
     - -183.0
     - 
     - 173,774
     - not run
     - 
   * - core-place-7 (ninth placement)
     - 59adc72
     - placement and repair
     - +32.2
     - 0
     - +8.0
     - 11,732
     - not run
     - 4,256.4 (synthesis)
   * - core-cts-3, trial c
     - 59adc72
     - clock structure, tap delays, setup repair, merged hold repair, global route
     - -293.9 (trees); -607.3 (global routes)
     - 
     - -57.4 (FF, func)
     - 14,996
     - not run
     - 
   * - core-cts-3, trial f
     - da2af5d
     - the same, large bins split, no electrical repair in the hold session
     - -226.7 (trees); -532.7 (global routes)
     - 
     - -61.0 (FF, func)
     - 27,396
     - not run
     - 
   * - core-cts-3, trial g
     - 7c7a020
     - the same, no cell made smaller in the setup repair
     - -120.4 (trees); -419.3 (global routes)
     - 
     - -51.1 (FF, func)
     - 17,056
     - not run
     - 
   * - core-place-8 (control port buffers)
     - 2b8c88b
     - placement and repair, HB4xp67 flit buffers (flow state not committed)
     - +22.1
     - 0
     - +6.5
     - 6,960 tracks
     - not run
     - 
   * - tile-signoff-4
     - 82c1c91
     - whole sign-off, flit input allowance
     - +202.3
     - 0
     - +8.4
     - 0
     - 0
     - 3,975.8
   * - core-place-9 (tenth placement)
     - 84ac54d
     - placement and repair
     - +45.5
     - 0
     - +8.9
     - 4,534 tracks
     - not run
     - 
   * - core-cts-4
     - 84ac54d
     - trees, trims, setup and hold repair, global route
     - -147.7 (trees); -376.0 (global routes)
     - 
     - -37.9 (FF, SI pins)
     - 6,394
     - not run
     - 
   * - core-route-3, attempt 1
     - 84ac54d, repair on global routes dropped
     - detailed route
     - -376.0 (global routes)
     - 
     - 
     - 6,394
     - 11,382 markers
     - 
   * - core-route-3, attempt 4
     - 9cba881
     - trees, global and detailed route
     - -229.3 (trees); -311.3 (global routes)
     - 
     - -34.0 (FF, SI pins)
     - 4,965
     - 33,835 markers
     - 
   * - core-route-3, attempt 5
     - 8e0ebe6
     - trees, global and detailed route
     - -50.8 (trees); -307.3 (global routes)
     - 
     - -25.0 (FF, request banks)
     - 4,764
     - 31,974 markers
     - 
   * - core-route-5, trial d
     - af7b04e (trial build)
     - trees, global and detailed route
     - +1.0 (trees)
     - 
     - -24.4 (FF, request banks)
     - 2,603
     - 4,793 markers
     - 
   * - core-route-5, trial e
     - af7b04e, loop region at 0.60 (trial build)
     - trees, global and detailed route
     - -0.0 (trees)
     - 
     - -34.0 (FF, request banks)
     - 1,919
     - 1,512 markers
     - 
   * - core-route-5
     - 8822a4b
     - trees, global and detailed route, final, views
     - -4.3 (trees); -287.4 (global routes)
     - 
     - -23.6 (FF, request banks)
     - 1,897
     - 931 markers, 848 after the router's mend
     - 
   * - core-route-5, 7d846a9
     - 7d846a9
     - trees, global and detailed route, final, views
     - -3.0 (trees); -272.7 (global routes)
     - 
     - -18.2 (FF, request banks)
     - 905
     - 128 markers, 120 after the router's mend
     - 
   * - core-route-5, 89351e1
     - 89351e1
     - trees, global and detailed route
     - -0.3 (trees); -299.9 (global routes)
     - 
     - -27.1 (FF, request banks)
     - 473
     - 52 markers, 52 after the router's mend
     - 
   * - core-route-6, trial x2 and x4
     - 89351e1 global route
     - detailed route with off-track wires, second call (own session, 7 threads)
     - 
     - 
     - 
     - 473
     - 45, 39 after the mend; 0 after the second call
     - 
   * - core-route-6, trial sw
     - 89351e1 + M7 straps off the control pins
     - placement to detailed route (stopped)
     - +52.7 (placed)
     - 
     - 
     - 794 placed; 450
     - 190 at round 18, stopped
     - 
   * - core-route-6
     - 0d08036, ECO 5dab6d9
     - detailed route, ECO, final, sign-off groups
     - -172.3 (sign-off, func SS)
     - -36.0 (func SS, sign-off)
     - -20.7 (FF, request banks); rst_n removal -533.4 (shift SS)
     - 473
     - 0 markers; DRC and LVS pass
     - 7,546.8
   * - core-route-7, trial x1
     - route of 0d08036
     - ECO: drivers sized only (own session, 8 threads)
     - -199.6 (implementation constraints)
     - 
     - 
     - 
     - 0 markers; 5 pins over slew
     - 
   * - core-route-7, trial x6
     - route of 0d08036
     - ECO: repeaters and sizing in rounds (own session, 8 threads)
     - -206.0 (implementation constraints)
     - 
     - -30.3 (implementation constraints)
     - 
     - 0 markers; no pin over slew or load
     - 
   * - core-route-7
     - 8f796ed
     - floorplan to final, sign-off but the constraint audit
     - -177.1 (sign-off, func SS)
     - -36.1 (func SS, sign-off)
     - -19.3 (FF, request banks); rst_n removal met
     - 473
     - 0 markers; DRC and LVS pass
     - 7,545.5
   * - core-route-7, ff436ff
     - ff436ff
     - ECO with SI delay cells, final, sign-off but the constraint audit
     - -172.9 (sign-off, func SS)
     - -36.6 (func SS, sign-off)
     - -20.7 (FF, request banks); shift and capture met
     - 473
     - 0 markers; DRC and LVS pass
     - 7,547.2
   * - core-route-8, trial per output
     - served bits chosen per output (not committed)
     - placement, trees, detailed route stopped
     - 
     - 
     - 
     - 5,395 placed
     - 12,893 at iteration 4
     - 4,515.4 (synthesis)
   * - core-route-8
     - 508aa97, final e911477
     - floorplan to final, sign-off but the constraint audit
     - -179.9 (sign-off, func SS)
     - -37.4 (func SS, sign-off)
     - -13.3 (SS, SI pins); -11.6 (FF, request tracker)
     - 1,182
     - 719 markers; routing, DRC and LVS fail
     - 7,440.2
   * - core-route-8, trial credit and APB
     - 508aa97 with the credit and APB changes (not committed)
     - placement, trees, detailed route stopped
     - 
     - 
     - 
     - 2,802
     - 7,585 at iteration 3
     - 4,329.0 (synthesis)
   * - core-route-9, trial price 0.08
     - 46b08fa with the top's leakage price at 0.08 (not committed)
     - placement, trees, global route
     - +52.7 (placed)
     - 
     - 
     - 530 placed; 1,627
     - not routed
     - 4,387.0 (synthesis)
   * - core-route-9
     - 46b08fa
     - floorplan to final, sign-off but the constraint audit
     - -186.3 (sign-off, func SS); +71.2 (placed); -209.5 (global routes)
     - -33.4 (func SS, sign-off)
     - -12.5 (SS, SI pins); -11.0 (FF, SI pins)
     - 459 placed; 566
     - 82 markers, 92 after the ECO's mend; routing, DRC and LVS fail
     - 7,457.2
   * - core-route-9, trial loop density 0.55
     - 46b08fa with LOOP_DENSITY 0.55 (not committed)
     - placement, trees, global route
     - +31.5 (placed)
     - 
     - 
     - 737 placed; 1,538
     - not routed
     - 4,196.5 (synthesis)
   * - core-route-9, trial region adjustment
     - 46b08fa with a global-route region adjustment (not committed)
     - global and detailed route, final
     - -254.0 (global routes)
     - 
     - 
     - 566
     - 89 markers, 94 after the ECO's mend
     - 
   * - core-route-10, rst_n input delay
     - 94fd649
     - floorplan to global route
     - -209.5 (global routes)
     - -50.0 (global routes)
     - 
     - 459 placed; 566
     - as 46b08fa (same global route)
     - 4,196.5 (synthesis)
   * - core-route-10, tile scan nets on M6 and M7
     - 480a1c8
     - floorplan to final
     - +53.3 (placed); -158.3 (global routes)
     - -47.7 (global routes)
     - 
     - 468 placed; 418
     - 71 markers, 78 after the ECO's mend
     - 
   * - core-route-10, trial M7 kept back at the tile edges
     - 480a1c8 with a global-route adjustment of 0.35 on M7 at the long tile edges (not committed)
     - floorplan to global route
     - -172.9 (global routes)
     - 
     - 
     - 459 placed; 4,101
     - not routed
     - 
   * - core-route-10, trial loop density 0.65
     - 94fd649 with LOOP_DENSITY 0.65 (not committed)
     - floorplan to global route
     - -227.2 (global routes)
     - 
     - 
     - 185 placed; 3,210
     - not routed
     - 
   * - core-route-10, trial hold buffers HB*xp67
     - 480a1c8 with the kit's hold buffers freed for the hold repair (not committed)
     - floorplan to global route
     - -190.7 (global routes)
     - 
     - 
     - 468 placed; 627
     - not routed
     - 
   * - core-route-10, ff436ff built again
     - ff436ff
     - floorplan to global route
     - -299.9 (global routes)
     - 
     - 
     - 1,339 placed; 473
     - not routed here
     - 4,246.0 (synthesis)
   * - core-route-10
     - 7fa5859
     - floorplan to final, sign-off but the constraint audit
     - -109.4 (sign-off, func SS); +63.6 (placed); -144.1 (global routes)
     - -25.3 (func SS, sign-off)
     - -12.0 (FF, func, tracker VC registers); shift and capture met
     - 158 placed; 165
     - 0 markers after the first call; routing, DRC and LVS pass
     - 7,340.2

Records
-------

* ``skid-depth.rst``: the first tile synthesis at both skid depths, which set
  ``SKID_DEPTH``.
* ``allocator-synthesis.rst``: the allocator's size and depth, and why the
  request bits were first left unregistered.
* ``core-place-1.rst``: the first top placement and its channel study.
* ``tile-signoff-1.rst``: the first whole sign-off of the routed tile.
* ``core-place-2.rst``: the second top placement, with a compact loop region.
* ``tile-signoff-2.rst``: the whole sign-off of the 296-row tile, SIGNOFF
  PASS.
* ``signoff.csv``: the tile's main figures as sign-off recorded them, which
  its record check compares with each later run. Written by ``signoff run
  signoff/xbar_tile.toml --record``.
* ``core-place-3.rst``: the third top placement, with vertical channels beside the central tiles.
* ``core-signoff-1.rst``: the top's whole sign-off before it has a layout.
* ``tile-signoff-3.rst``: the tile routed on M2 to M5, so that the top can use
  M6 over it, SIGNOFF PASS.
* ``core-place-4.rst``: the fourth top placement, with M6 open over the
  tiles, the one-hot last match and the synthesis allowance.
* ``core-cts-1.rst``: the top's first clock trees, and why hold was not met.
* ``rtl-freeze.rst``: the RTL freeze with the tile's area, outline and the die.
* ``core-route-1.rst``: the first routed top, however dirty, and its GDS.
* ``core-signoff-2.rst``: the whole sign-off of the routed top, its failures by class.
* ``core-final-checks-1.rst``: the own checks on the first routed top, with
  its SPEF from the stand-in extraction.
* ``core-signoff-3.rst``: the whole sign-off of the first routed top, run to
  its end, with power and IR.
* ``core-route-2.rst``: the second to fourth trees and routes: slew aim,
  the tiles' clocks in the flit hold window, a fast-corner hold session,
  locked clock cells and the test_mode segments.
* ``core-place-5.rst``: the fifth top placement, within -50 ps: the
  schedulers' late state update, the grant-enable copies, the long nets on
  M4 to M7 and the repair at high effort.
* ``core-cts-2.rst``: the trees and global route of the fifth placement, and
  why setup falls from -21.5 ps to -2.47 ns in the tree stage.
* ``core-place-6.rst``: a trial with the accepts in the middle of the loop
  region, not taken.
* ``core-place-7.rst``: the seventh to ninth top placements, with the reset
  pipeline and the clock root; the loop leaves placement with +32.1 ps.
* ``core-cts-3.rst``: the tree stage of the designed clock structure, the
  merged hold repair and the global route.
* ``core-ir-1.rst``: the top's grid judged before routing with an IR
  estimate of our own, its drop budget and its cost in tracks.
* ``core-place-8.rst``: the control port buffers in the centre channel's
  rows and the APB region at 0.45, with the flit buffers as HB4xp67.
* ``core-cts-4.rst``: port hold at the fast corner and where its allowance
  went, the bins' trims, what moves the tree stage's figures, and the tree
  stage as committed.
* ``tile-signoff-4.rst``: the tile with its flit input allowance, SIGNOFF
  PASS, after the checks were made to wait for the core reset.
* ``core-place-9.rst``: the tenth top placement; the loop leaves placement
  with +45.5 ps.
* ``core-route-3.rst``: five detailed routes of the tenth placement, none
  without markers, why the channels near the centre do not route, and the
  tree buffers placed at their loads.
* ``views-1.rst``: ``make views`` from a clean checkout, with the top's
  views from a layout that still has router markers.
* ``core-route-5.rst``: the placement regions released after global
  placement, the loop region at 0.60 and free sites beside the control
  port buffers, the credit and output pins over their own channel; routes
  of 931, 128 and then 52 markers, and mends that did not help.
* ``core-route-6.rst``: off-track wires and a second router call route the
  top without markers; the ECO on the routes, the net renaming for the
  parasitics, and the routed top's sign-off figures.
* ``core-route-7.rst``: why the final netlist failed the test-mode gate
  simulation (the top's chains drive the tile commands in a shift), the
  test modes' ``rst_n`` removal moved back one ``test_clk`` period, and
  the ECO's repeaters and stronger drivers on the slow static nets and
  its SI delay cells; the tops of 8f796ed and ff436ff and their sign-off
  figures, and the constraint audit's stand-in.
* ``core-route-8.rst``: the top laid out again with the four mends of
  508aa97; the served bits' synthesis and the route that keeps 719
  markers, the trials that did not route better, and the sign-off of the
  final layout of e911477.
* ``core-route-9.rst``: the read selection split by half (64de1ab), the
  top's leakage price and the ``presetn`` input delay; the route that
  keeps 92 markers under ``u_tile4``, the trials after it, and the
  sign-off of the final layout of 46b08fa.
* ``core-route-10.rst``: ``rst_n``'s input delay, where the route's
  markers came from (the tiles' edges on M7, the scan nets in the south
  channel), the trials, the scan nets over the tiles and half the M7
  straps; the top routes clean again, and the sign-off of the final layout
  of 7fa5859.
* ``release-1.rst``: release 1.0, ``make views`` and ``make signoff`` from
  a clean checkout of 5449aec; the tile's SIGNOFF PASS, the top's run
  stopped with its constraint audit unfinished, and the release runs.

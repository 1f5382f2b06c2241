Test-mode simulation, the test modes' reset removal and the slow static nets
==========================================================================

Starting point: the route of 0d08036 with the ECO of 5dab6d9 (no router
markers, ``runs/core-route-6.rst``) and the release run of 5449aec
(``runs/release-1.rst``): the final netlist failed the test-mode gate
simulation from every start, the test modes' removal check of ``rst_n``
missed by 533.4 ps at SS, and 54 pins were over their slew limit at SS.

Test-mode gate simulation of the final netlist
----------------------------------------------

The failing run: after ``rst_n`` rose with ``scan_en`` high, the out_flit
slices of u_tile2 and u_tile3 changed twice, the last time at edge 27
where the bench expected one change at edge 19, and the capture transfers
that followed delivered wrong flits (1,172 errors); the synthesised
netlist passed.

Probes, in the sign-off's own flattened netlists (copied and rebuilt
outside the sign-off, with a copy of the tile's RTL that prints its
inputs and registers on each of its clock edges): in the final netlist
the tile command bus (``ctl_xbar_valid``, ``ctl_out_load``,
``ctl_skid_read``/``write``, ``ctl_in_en``) took new values on every
phase-0 edge from the first shifting edge on (for example valid ffff,
0200, f9ff, 8200, 7fbd on successive edges), the same at every tile; in
the synthesised netlist it stayed 0. The top's registers are in chains
only in the final netlist, so with ``scan_en`` high they take scan data,
and with them the commands that the tiles register. After the shift the
top's state, the core's copy of the configuration included, is scan
data. The design does what the specification says; the bench assumed a
top without chains, and which tiles showed it depended on the scan data.

Change (c4a37f1): the bench sees the top's chains from their scan
outputs changing. Where the top shifts, it checks each slice's first
change after a shift starts, at its stated edge and to zero, leaves test
mode for both resets and a new configuration write before the next
capture, and leaves out the parked flits' release after a shift (which
needs the top's skid state through the shift; it runs on the RTL and the
synthesised netlist). A reset asserted in test mode alone, then a
transfer, now ends the sequence.

Runs of the main bench with ``+test=test_mode``, each from three starts
(Verilator seeds and random or all-ones reset values), outside the
sign-off: RTL, synthesised and final netlist of 5dab6d9 pass; the final
netlist with a bench expecting three capture edges instead of four fails
at each slice's first change (8 errors, "first changed at test_clk edge
18 ..., expected edge 14").

Removal of rst_n in the test modes
----------------------------------

In shift and capture ``rst_n`` is timed at the ``test_clk`` pin. Its
release into ``u_rst_sync`` (phase 0) was compared with the phase-0 edge
of the launching ``test_clk`` edge, about 1.1 ns after the pin. The
Johnson counter is reset by the generator's own synchroniser on
``test_clk``, so phase 0 is low while ``rst_n`` is low and first rises at
the third ``test_clk`` edge at which ``rst_n`` is high: the compared edge
does not exist. The shift and capture constraints move the removal check
back one ``test_clk`` period (e40a55c); recovery keeps its default edge,
one period after the launch, earlier than the real one.

Premise checked by the test-mode bench at the ports (7414b0e): each slice
and scan output changes only on its phase's edges counted from phase 0's
first rise at edge n+2. On the RTL with the counter reset by ``rst_n``
instead of its synchroniser, the bench fails from each of three starts at
the first slice change (tile 0 at edge 16, a phase-2 edge). A checker
bound into the generator had done the same in e40a55c; the sign-off's
design check refuses a bench that reaches inside the design, so it went.

``signoff --only slack`` on the final layout of 5dab6d9 with the new
constraints: removal in shift and capture +363.0 ps SS, +214.5 ps TT,
+132.3 ps FF (now at the test clock's own synchroniser), every other
item as before.

Slow static nets
----------------

The 54 pins over their slew limit at SS (29 at TT, 30 at FF) were all on
static nets: the ``test_mode`` inverter ``_042280_`` (INVx1) at x 458 um
driving the tiles' scan-enable NOR2x1 gates at x 185 to 529 um (1.81 ns),
those gates into ``u_tile2`` to ``u_tile7/scan_en`` (0.59 to 0.68 ns), the
``test_mode`` segment buffers, and scan-enable buffers of the skid
control, credit and request registers and of the APB hold registers. The
ECO's repair buffers thousands of nets in each round and could not route
them.

Trials, each an ECO session on the route of 0d08036 with the
implementation constraints and the routes' extracted parasitics, eight
threads; the pin counts are the timer's over both corners after
extraction of the routed result.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Trial
     - Change
     - Result
   * - x1
     - each violator's driver sized up two steps per pass, four passes, up
       to x24
     - 16 cells sized, 28 nets routed again, 0 markers; 5 pins left, the
       NOR gates' inputs at 698 ps (wire over 270 um); setup -201.3 ->
       -199.6 ps
   * - x3
     - a BUFx4 half-way to each load 100 um or more from its driver, then
       sizing up to x12
     - 5 repeaters; 40 markers after the mend, so no extraction
   * - x4
     - x3, with the router called again after the mend, as in the
       detailed route
     - 0 markers after the second call; 6 pins left, worst 472.6 ps
   * - x5
     - x4 in rounds, each judged on its own extracted routes
     - 2 rounds, 0 markers; 2 pins left (389.5 ps behind a BUFx16f 71 um
       away, 326.2 ps behind an OA21x2 with no stronger cell)
   * - x6
     - x5, a repeater from 40 um where the driver cannot be sized further,
       and a lower threshold voltage where no stronger cell is left
     - round 1: 7 repeaters, 11 sized, 42 markers, 0 after the second
       call; round 2: 3 repeaters, 2 sized, 0 markers; 0 pins over their
       limits; setup -201.3 -> -206.0 ps, hold -30.1 -> -30.3 ps
       (implementation constraints)

x6 is the step committed in 714ea6d (``flow/core/eco_drivers.tcl``). In
the flow it gave the same result; the ECO's repair then ran its three
rounds: two went back (27,766 and 34 router violations, buffers not
routed), and the third was kept for the repair's own slew aims while
setup fell from -206.0 to -215.0 ps. On the routes of db20bf5 its rounds
had gained 0.1 ps. The repair's rounds are not run since 8f796ed.

The top at 8f796ed
------------------

``make core-final core-picture`` in a build of its own, from the
committed flow: the floorplan stage's inputs include the test modes'
constraints, so the top was built again from its floorplan. Placement,
tree stage, global route and detailed route came out byte for byte as on
0d08036 (the same ``3_place``, ``4_cts``, ``5_1_grt`` and ``5_2_detail``
databases; router calls 52, mend 52, 0). The ECO's step then ran as in
x6 (two rounds, 10 repeaters, 13 cells sized, 0 markers, no pin over its
limits; setup -206.0 ps and hold -30.3 ps with the implementation
constraints), and the repair's rounds were not run.

Sign-off, ``signoff run --only`` on a copy of that final layout (every
check but the constraint audit's sdc, constrained, exceptions and clocks,
28 min with eight jobs):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - placement, size, structure, design, grid, equiv, macros, crossings,
       rtl, bench, coverage, mutants, lvs, parasitics, corners, routing
     - pass (crossings 12 of 12; mutants 100%, control 100%; routing 0
       router violations, 1,009,689 um of wire)
   * - drc
     - pass: 0 violations beyond the 15 rule classes that stock blocks
       break (176,413 markers in those, 175,590 on 0d08036)
   * - electrical
     - every slew, capacitance and fanout item passes at SS, TT and FF
       (was 54, 29 and 30 pins over); the check fails only on its pending
       row, which is removed here
   * - gatesim
     - every item passes, the final netlist's test-mode run from all four
       starts included; the check fails only on its pending row, which is
       removed here
   * - slack
     - func setup -177.1 ps at SS (1,057 endpoints; -172.3 ps on
       0d08036: the same worst path, from the reset copy of the south flit
       control to a skid register, arrives 5.1 ps later, from small load
       changes along it where wires moved; no cell of the step is on it);
       func hold -14.4 / -17.0 / -19.3 ps at SS / TT / FF (request banks,
       107 endpoints at FF, was 117); removal in shift and capture
       +360.9 / +213.2 / +131.5 ps; shift and capture hold -7.9 ps at SI
       pins

Our checks on that final layout and its netlists, in the same build:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make core-flat-timing`` (router's SPEF)
     - FAIL as before: func setup -206.1 ps SS (1,206 endpoints; -201.3 ps
       on 0d08036); func hold -25.4 ps SS, -16.1 ps FF (request banks);
       shift and capture hold -63.0 ps SS, -35.7 ps FF at the phase-0
       request-bank D pins. The ``rst_n`` removal (-524.6 ps before) is
       met.
   * - ``make core-phase-skew``
     - PASS: phase 0 57.7 ps SS, 27.6 ps FF; phases 1 to 3 at most 11.1 ps
       SS, 14.2 ps FF (limit 100)
   * - ``make core-shift-ir``
     - PASS: worst 0.778% (window 3, VSS), windows 0 to 2 at most 0.556%
       (limit 2.4%); maps redrawn
   * - ``make core-scan-shift``
     - PASS: 106 chains of 370 to 396 flops, 47,070 bits, 51,099 scan_out
       changes at their phase edges, all 39,535 flops known after capture
   * - ``make core-equiv`` on the final netlist
     - EQUIVALENT with the RTL (tiles as black boxes, ``scan_en`` and
       ``test_mode`` held low)
   * - ``make core-reset-x`` on both levels' final netlists
     - PASS: outputs low in reset, 500 cycles known from clk edge 4 after
       ``rst_n`` rose
   * - ``make core-views``
     - the top's abstract, pin order and timing views at SS and FF, each
       corner in its own session, from this layout

Power and IR at full load, ``signoff run --only power,ir`` on the same
copy: 98.09 mW, VDD 0.520% (at u_tile2) and VSS 0.519% (at u_tile7)
against 1.92%, as on 5dab6d9; the maps in ``doc/images`` are drawn from
this run. The sign-off counts each tile with the power of the tile's own
whole run: the build of this layout held the tile's sign-off of 996a407
(8.579 mW), whose power is the same as that of the tile's
``--only design,bench,coverage,mutants,gatesim,power`` run with the
changed bench (8.579 mW; all six checks pass). A first power run without
a whole tile run in the build counted the tiles at nothing (29.46 mW,
0.455%) and is not used.

The top at ff436ff: delay cells at the SI pins
----------------------------------------------

On 8f796ed the test modes missed hold at SI pins (-7.9 ps SS, 5
endpoints; 9 at FF); with the implementation constraints 17 SI pins
stood under the 5 ps margin (worst -16.0 ps), each with about 9.8 ns of
setup. The ECO's first round now puts an HB4xp67 at each such pin, at its
register (ff436ff). Trial x7 on the route of 0d08036, then the flow in
the same build (ECO and final only; the route is unchanged): round 1
put 18 delay cells and 7 repeaters and sized 11 cells, 0 markers at the
first router call; round 2 one repeater and two sizings, 0 markers; no
pin over its limits and no SI pin under 5 ps of hold; setup -201.7 ps
with the implementation constraints.

Sign-off on that final layout, the same checks as above (25 min): every
check passes but slack, which is open on its functional items alone.
electrical 19 of 19 and gatesim 24 of 24 with their pending rows gone;
DRC 0 violations (176,007 stock markers), LVS, routing, mutants 100%,
power 98.10 mW, IR 0.520% VDD and 0.519% VSS (maps redrawn from this
run). Slack: func setup -172.9 ps at SS (1,057 endpoints, -36.6 ns);
func hold -14.6 / -17.2 / -20.7 ps at SS / TT / FF (request banks, 107
endpoints at FF); shift and capture hold +10.1 / +6.8 / +0.04 ps and
removal +365.1 / +216.0 / +133.2 ps at SS / TT / FF.

Our checks on it: ``core-flat-timing`` fails as before (func setup
-201.7 ps SS, hold -26.8 ps SS and -15.8 ps FF; shift and capture hold
-63.2 ps SS and -35.5 ps FF at the phase-0 request-bank D pins, where
the sign-off's shift hold on the same path is +0.04 ps at FF; the
difference was not traced); ``core-phase-skew`` PASS (phase 0 56.9 ps
SS, 27.6 ps FF; phases 1 to 3 at most 13.9 ps); ``core-shift-ir`` PASS
(worst 0.778%); ``core-scan-shift`` PASS (106 chains, 47,070 bits, all
39,535 flops known after capture); ``core-constraint-check`` PASS;
``core-equiv`` on the final netlist EQUIVALENT; ``core-reset-x`` on both
final netlists PASS; ``core-views`` rewrote the top's views.

Constraint audit and its stand-in
---------------------------------

The release run of the top (``runs/release-1.rst``) was stopped after
3 h 13 min: the sign-off's constraint audit, which the sdc, constrained,
exceptions and clocks checks need, runs the timer over each of the top's
17,249 ports twice in each mode, and at the rates measured its shift and
capture audits would have needed about 6.1 to 6.2 h, past their 6 h
time-out. Those four pending rows now start with ``tool:``.

Our stand-in, ``make core-constraint-check`` (a626c26, a0d7c7b), reads
each mode's constraints on the final layout as the flat timing does (a
warning while they are read fails) and runs the timer's setup checks. On
the final layouts of 8f796ed and ff436ff at SS, func, shift and capture report no
unconstrained endpoint, no clock pin with no clock or with several, no
loop and no generated-clock fault, once two kinds of unconstrained
endpoint are set apart and listed: the 22 unread inputs (``apb_paddr[1:0]``,
``apb_pwdata[31:12]``) in every mode, and in func the 106 chain-head SI
pins, whose every startpoint is a ``scan_in`` port that the functional
constraints cut. The sign-off may judge those SI pins otherwise: its rule
takes a full false path for a removed bound. With the capture
constraints' output delays taken out, the check fails (8,413
unconstrained endpoints). It does not check the exceptions' comments or
that each matches a path, nor the derate and limit rules of the sdc
check; the sign-off's early run on the synthesised top, which CI runs,
passes those (70e13fc).

What stays open
---------------

* Functional setup, -172.9 ps at SS at 1,057 endpoints, and hold,
  -20.7 ps at FF at the request banks (ff436ff); the repair's buffers
  still find no routable room near the loop, and a delay cell at the
  request banks would take setup that the VC head paths lack.
* The constraint audit (sdc, constrained, exceptions, clocks) of the
  routed top does not finish within its time-out (above); our stand-in
  passes on this layout.
* The tile's release run with the changed bench gives SIGNOFF PASS at
  f9761a6 (``runs/release-1.rst``).
* On a netlist whose top has chains the bench does not check the release
  of parked flits after a shift; it checks it on the RTL and the
  synthesised netlist.

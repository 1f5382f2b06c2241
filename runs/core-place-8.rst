Routability of the placed top with HB4xp67 flit inputs
======================================================

RTL 3476843, the flow of commit ae5c779 with the flit input port buffers as
``HB4xp67`` (a hold fix later moved into the tile, ``runs/core-cts-4.rst``)
and early tree-stage settings that were not committed, ``make core-place``
and ``make core-boundaries``, four threads. The ninth placement (``runs/core-place-7.rst``) had ``BUFx2``
flit input buffers. The gate at placement is no global-route overflow of the
placed cells and at most about 70% of the free tracks on each boundary of
the loop region and each channel end.

Cause
-----

With the ``HB4xp67`` buffers the placed top overflowed global route by
35.2k tracks, three times the ninth placement's 11.7k. The boundary report
counted about 200 "flit" nets across the east side of the centre channel,
but at most 4 of them were flit nets. The others were the control ports:
the request, credit and grant pins and ``out_valid``/``out_class``, 304 on
each edge within 15 um around the centre channel, because the report
counted the nets on both sides of every kept port buffer as flits. The
buffers of these pins (``BUFx4`` for the request and credit inputs) need
about 110 um of row,
and the six port rows of the 11.52 um channel give 69 um. The port buffer
placement fills the rows in the order of the pins' x and only moves a
buffer east, so the control buffers spilled into the flit rows of
``u_tile4``. The flit buffers there then sat up to 5.7 um east of their
pins (5.3 um with ``BUFx2``), and the flit wires of the west 30 um of
``u_tile4`` ran along the edge. The wider ``HB4xp67`` takes 74% of the port
rows under every tile, where ``BUFx2`` took 62%, so the cascade reached
further into the tile.

The nets counted as "other" at that boundary (446 at the south end) come
from the allocation loop. The acceptors' own logic (the VC choice and the
accept of each input, about 1,000 um2) and both tracker halves were placed
at the east end of the loop region, in the inner east channel. The
schedulers were placed west of the centre, and the credit and flit control
halves in the inner west channel. So the request inputs' fan-out to the
trackers (about 220 nets on each edge) and every offer and accept between
schedulers and acceptors crossed the centre channel's east side. On the
same boundary the flit control's command bus to ``u_tile4`` to ``u_tile7``
added about 90 nets. The horizontal overflow over the west of ``u_tile4``
on M6 comes from the same traffic, which leaves the centre channel
eastwards over the tile.

Changes
-------

* Control port buffers in the centre channel (``flow/core/port_buffers.tcl``).
  The buffers of the control pins are fixed first, in the rows of the
  channel between the two tiles around their pins, from the edge inwards,
  as many rows as they fill to 95% (11 rows). Each row is filled from the
  west without gaps, and each buffer goes to the row whose next site lies
  furthest west, so the buffers keep their pins' order. The flit buffers
  follow in the six port rows as before. The clock root is now placed
  before the port buffers (``flow/core/pre_global_place.tcl``), so that the
  control buffers are fixed around it.
* APB region at density 0.45 (``CONTROL_DENSITY``, ``flow/core/config.mk``).
  After the first change most of the overflow before repair (9.4k of 17.3k
  tracks) lay west of ``u_tile3``. There the APB read logic gathers the
  credit snapshots and the configuration at the loop region's west edge,
  packed at 0.60 into 18 um of channel. At 0.45 it takes 24 um.
* The boundary report (``flow/core/boundaries.tcl``) now counts the nets of
  the control port buffers in a column of their own (ports). Flits are only
  the nets of the flit ports and the tiles' flit pins.

The placement log gives::

  Fixed 304 control port buffers in the north rows of the channel at x 320.26 to 331.78 um, 11 rows deep, at most 3.153 um from their pins
  Fixed 8192 flit port buffers in the 6 north rows, at most 0.324 um from their pins
  Fixed 304 control port buffers in the south rows of the channel at x 320.26 to 331.78 um, 11 rows deep, at most 2.133 um from their pins
  Fixed 8192 flit port buffers in the 6 south rows, at most 0.27 um from their pins
  APB region: 1337 cells, 207.4 um2, at x 209.03 to 232.79 um

Result
------

Overflow is from the flow's global route of the placed cells after repair
(``reports/placed_route.log``). "Before repair" is the same route on
``3_place.odb``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Ninth (BUFx2)
     - HB4xp67, as before
     - This placement
   * - Overflow after repair, tracks
     - 11,732
     - 35,160
     - 6,960
   * - M2 / M3 / M4 / M5 / M6 / M7
     - 4,468 / 67 / 2,568 / 33 / 5,011 / 1,050
     - 11,976 / 518 / 7,157 / 274 / 12,750 / 2,485
     - 2,796 / 50 / 1,240 / 18 / 2,432 / 424
   * - Overflow before repair
     - not run
     - 34,646
     - 9,332
   * - Boundaries over 70%, worst
     - 9 of 42, 121.1%
     - 12 of 42, 129.5%
     - 13 of 42, 115.0%
   * - WNS at SS, ideal clocks
     - +32.2 ps
     - +11.9 ps (``req_valid[39]`` in)
     - +22.1 ps (``req_dest[6]`` in)
   * - Allocation loop's worst path
     - +32.1 ps
     - +25.9 ps
     - +24.3 ps
   * - Hold at FF
     - +8.0 ps
     - +7.3 ps
     - +6.5 ps
   * - Placed cells, SLVT share
     - 60,396, 14.4%
     - 61,004, 10.7%
     - 60,756, 15.2%

The worst boundary is still the south end of the centre channel, east side:
765 nets on 665 free tracks, of which 229 are control port nets (the
request buffers' outputs to the south tracker and the request decode east
of the channel), 321 loop and other nets, 86 command and 46 request nets.
Four of the 13 boundaries over 70% are new against the ninth placement,
all at the east end of the loop region and beside it (71.0% to 81.1%),
where the command bus to the eastern tiles leaves the region.

Taken and not taken
-------------------

Each row is one ``make core-place``, made on top of the row named in its
second column and judged on the figures above. Overflow is after repair,
and before repair in brackets.

.. list-table::
   :header-rows: 1
   :widths: 34 10 16 14 12 8

   * - Change
     - On top of
     - Overflow
     - Over 70%
     - Loop
     - Taken
   * - a. HB4xp67 flit inputs, as before
     - 
     - 35.2k (34.6k)
     - 12, 129.5%
     - +25.9 ps
     - start
   * - b. Control buffers in the channel
     - a
     - 19.4k (17.3k)
     - 9, 120.7%
     - -190.4 ps
     - yes
   * - c. Acceptors and trackers in a region of their own in the middle
     - b
     - 376.8k
     - 19, 201.1%
     - -299.3 ps
     - no
   * - d. The tiles' 192 scan nets kept to M6 and M7
     - b
     - 16.9k (17.3k)
     - 9, 119.4%
     - +4.9 ps
     - no
   * - e. The flit wires between port buffer and tile pin kept from repair
     - b
     - 31.6k (17.3k)
     - 12, 122.5%
     - -307.0 ps
     - no
   * - f. Loop region at 0.62
     - e
     - 16.6k (18.7k)
     - 13, 135.0%
     - +5.8 ps
     - no
   * - g. The flit wires kept from repair
     - a
     - 35.5k (34.7k)
     - 12, 126.8%
     - +16.9 ps
     - no
   * - h. APB region at 0.45
     - b
     - 7.0k (9.3k)
     - 13, 115.0%
     - +24.3 ps
     - yes
   * - i. APB region at 0.45
     - e
     - 6.1k (8.8k)
     - 10, 118.0%
     - +9.2 ps
     - no

The acceptor region (c) repeats the sixth placement's finding
(``runs/core-place-6.rst``): the all-to-all offers and accepts then cross
the region's seams in the 9.7 um high channels. With the scan nets on M6 and M7
(d) the overflow after repair fell by 2.5k tracks, but the repair then
left ``scan_in`` to ``u_tile7`` at -201.0 ps in function mode. Keeping the
flit wires from repair (e, g, i) removed the 76 buffers described below and
changed little else. The APB region at 0.45 gave the same gain on two
different placements (h, i), so that gain is the change's own.

Note that the loop figure after repair does not follow the placement. The
same global placement (b and d) left the loop at -190.4 ps in one run and
at +4.9 ps in the other, where only the scan nets' layers differed. Before
repair the loop stood at -303 to -494 ps in the seven runs timed there
(a, b, e, f, g, h, i), in no order that matched the figures after repair.
In run b the repair's first call ended with a closing resize 151 ps worse
than its last round (-194.8 to -345.9 ps), and its second call was taken
back (RSZ-9930). A single run therefore cannot show whether a placement
keeps the +30 ps that design review CR-1 asks. Overflow and boundary use
moved much less from run to run.

Not met and not checked
-----------------------

* The gate is not met: 6,960 tracks of overflow remain, mostly at the
  centre channel's east side and over the west of ``u_tile4``. The cause is
  the loop's layout described above, which these changes do not touch.
* The loop leaves placement with +24.3 ps, short of +30 ps, and the
  ``HB4xp67`` start was already at +25.9 ps.
* 76 of the 8,192 flit inputs still get a buffer from the placer's timing
  repair, placed up to 34 um away (up to 347 um in run b), so those flit
  wires run along the edge. The ninth placement had none. Keeping those
  nets from repair (e, g, i) removes them, but it sets what repair may do
  and was not taken at placement.
* Shift and capture were not timed on this placement, and the tree stage
  was not run.
* ``doc/images/xbar_core_placed_congestion.png`` was not redrawn.

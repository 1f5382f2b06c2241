First clock trees of the top
============================

Commit af37678, ``make core-final`` (clock-tree stage), four threads, after
the fourth placement. Six runs of the tree step decided the settings; each
took about five minutes with its repairs, and single tree builds in a
scratch session took 40 s.

What was found
--------------

* Two-corner hold repair in the test modes was suspected first, because the
  phase clocks are divided and a session with both corners mixes their
  latencies. Moving shift and capture into a session with the fast corner
  alone did not reduce the hold misses, so it was not the cause, but the
  split stays because it is the right way to time divided clocks.
* The clock muxes had been placed together at x = 196 um. The tree builder
  leaves nets of a few sinks without a tree, so each of the three muxes
  that feed only two tile pins drove a bare wire of up to 400 um: u_tile4
  came 126 ps after u_tile5 (flat, shift mode). The muxes are now fixed
  where their clocks are used, and the three shift phases of the tiles
  spread by 104 to 110 ps by the tree builder's own timer, against 340 ps
  before.
* With ``-no_insertion_delay`` the tiles' clock pins were balanced with the
  top's flops, so the flops inside the tiles came about 230 ps late and
  8,142 flit and command inputs of the tiles missed hold by up to 275 ps.
  The tree now balances the tiles' pins against their views' insertion
  delays.
* The top's own tree stays poor: the tree builder reports a spread of
  400 to 430 ps between the top's flops (latency 408 to 838 ps) and up to
  188 ps at a leaf (BUFx8 with 151 ps of slew). Leaf clusters in the narrow,
  dense channels are the likely cause; a lower loop density or own leaf
  clustering was not tried.

Result
------

.. code-block:: text

   [INFO CTS-0901]  Latency 408.4 - 838.1 ps, skew 429.7 ps, largest slew at a register 151.3 ps
   [WARNING CTS-0928] By the timer the registers of shift_phase0 lie 122.3 ps apart
   [WARNING CTS-0928] By the timer the registers of shift_phase1 lie 117.4 ps apart
   [WARNING CTS-0928] By the timer the registers of shift_phase2 lie 115.5 ps apart
   [WARNING CTS-0928] By the timer the registers of shift_phase3 lie 115.6 ps apart

After the functional repair the setup WNS is -404.7 ps and TNS -124.0 ns
(against -162.4 ps at placement with ideal clocks). Hold repair found 9,639
functional ends short (worst at the tracker's VC registers behind the
``req_*`` inputs, -183 ps) and stops at its cap of 10% of the cells per
call: 6,464 buffers in the functional mode and 14,977 in shift and capture,
where the worst miss is the removal check of ``rst_n`` into the core's
reset synchroniser (-347 ps). Hold is therefore not met at this stage, and
the buffers raise the global-route overflow (next record).

Sign-off of the tile with its flit input allowance
==================================================

``signoff run signoff/xbar_tile.toml -j 4 --record --out
build/signoff/xbar_tile`` on the tile of ``make tile tile-views``, whole
runs, about 25 minutes each.

Change
------

The top times a flit input's hold from its register nearest the mean
clock arrival at the early derate, against the tile's flops at the late
one, with no common clock path to take back: on the tree stage of trial g
(``runs/core-cts-3.rst``) 7,975 of the 8,192 flit inputs missed hold at FF,
worst -46.6 ps, against a hold arc of 81.4 ps at the tile's pins. Delay at
the top's port buffers cost the loop its placement margin
(``runs/core-cts-4.rst``), so the tile keeps the allowance itself: its
functional constraints give the flit inputs a minimum delay of -50 ps, and
its flow puts one ``HB4xp67`` in front of each flit input's flops before
the functional repair (``flow/tile/post_cts.tcl``, 1,024 cells). The fast
view's hold arc at ``in_flit`` is now 16 to 36 ps, and on the top's tenth
placement no flit input misses hold at FF in function mode (+4.9 ps).

First run
---------

The first run on the new tile failed two checks. ``record`` found the
figures moved (cell area 3,975.8 um2 against 3,842.8, power 8.579 mW
against 8.388, setup slack 0.202 ns against 0.292). ``gatesim`` failed
every run that starts from all ones or at random: four assertions of the
top's flit control and credit counters fired at the first clock edge. The
core reset reaches those blocks through registered copies since the reset
pipeline (commit 3476843), so before the first edge the copy and the state
both hold whatever the flops started with, and the check's
``disable iff (!core_rst_n)`` does not hold it off. The tile's sign-off had
not been run since that commit. The assertions now wait until the core
reset has acted once (a flag outside synthesis), and the sign-off judges
no output before reset, as its own rules say. A second run on the same
layout broke off because the simulator does not take a repetition in an
assertion; the flag replaced it.

Result
------

.. code-block:: text

   PASS  slack        45 of 45 items passed, 462 s
   PASS  ir           2 of 2 items passed, 1423 s
   PASS  drc          3 of 3 items passed, 1454 s
   PASS  gatesim      24 of 24 items passed, 1578 s
   PASS  mutants      1 of 1 items passed, 1602 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - tile-signoff-3
     - This run
   * - Setup slack at SS, all modes
     - +292.0 ps
     - +202.3 ps
   * - Hold slack at FF, all modes
     - +9.4 ps
     - +8.4 ps
   * - Static IR drop at full load
     - 0.273%
     - 0.318% (2.23 mV), limit 0.48%
   * - Power
     - 8.39 mW
     - 8.58 mW
   * - Cell area
     - 3,842.8 um2
     - 3,975.8 um2
   * - Wire
     - 154,927 um
     - 152,358 um, none on M6

The lower setup slack is the flit inputs' own, through their delay cells;
the run recorded its figures in ``runs/signoff.csv``, which the next run
compares against.

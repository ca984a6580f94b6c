Frozen outline and re-judged clock leaves: closure build
========================================================

Record 009's release build missed two limits: the outline (die 37,070 um2
against the 36,967 um2 fixed at RTL freeze) and the clock-pin slew at TT
(11 pins at up to 62.43 ps against 60 ps, on two leaf nets of bank 0's result
queue). The outline's fix, a core fixed at the frozen size in the floorplan
stage, is commit 921b0b4. This record gives the cause and trial of the clock
fix and the clean-checkout build of both.

Clock pins over 60 ps: leaves judged again after the edits
-----------------------------------------------------------

The edits stage judged the clock leaves once, on a global route of the
clock-tree database, and split the 23 leaf nets with a pin over 45 ps. The
two nets that failed in record 009 were not among them. A global route of
the edited database in a fresh session, with the route stage's settings (the
session that the route stage starts), read them as follows (record 009's
edits database, 4 threads)::

    clknet_4_5__leaf_g_bank[0].u_bank/g_queue_slot[0].slot_clk   79.0 ps  BUFx12, 10 sinks, farthest 26.6 um
    clknet_4_5__leaf_g_bank[0].u_bank/g_queue_slot[2].slot_clk   75.8 ps  BUFx12, 10 sinks, farthest 24.9 um

and seven more leaf nets between 45 and 52 ps. The tie cells, port buffers
and twin buffers that the edits add, and the legalization after them, move
cells and change the global route of leaf nets that were not split; the
stage did not look again.

Fix (commit d31d780): after the first round of edits, the stage routes the
edited design globally again, re-estimates, and splits the leaves still over
45 ps, for up to three more rounds; whatever remains is reported.

Trial on record 009's clock-tree database with 8 threads
(``edits_summary.rpt``), then a global route of its result in a fresh session
as the route stage runs it:

.. list-table::
   :header-rows: 1

   * - global route of
     - leaf nets split
     - clock pins over 60 ps at TT
     - clock pins over 45 ps
     - worst clock pin
   * - the clock-tree database (before the edits)
     - 
     - 87
     - 156
     - 86.2 ps
   * - after round 1 (record 009's edits)
     - 23
     - 10
     - 35
     - 75.8 ps
   * - after round 2
     - 7
     - 15
     - 24
     - 94.6 ps
   * - after round 3
     - 4
     - 10
     - 13
     - 79.4 ps
   * - after round 4
     - 2
     - 0
     - 6
     - 47.9 ps
   * - the edited database, fresh session (route stage's view)
     - 36 in all
     - 0
     - 1 net
     - 48.0 ps

Inside the edits session, the global routes after round 1 print EST-0026
(missing route to a pin) for many nets, and their signal slew counts (0, 43,
35, 60) do not match a fresh session's; the fresh session's figures are the
ones the route stage starts from. The route stage was not run on the trial;
the build below is the routed result.

Clean-checkout build
--------------------

A fresh clone of commit d31d780 (the frozen outline of 921b0b4 and the
re-judged leaves above) in a folder beside the locked limits, with an empty
build folder and its own home folder, ran ``make signoff`` with 8 threads
from 03:08 to 08:14 (detailed routing 2 h 10 min, peak 42.3 GB). Stage
figures from the flow's reports:

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS / FF
     - other
   * - floorplan
     -
     -
     - core 187.974 x 187.920 um, die 192.294 x 192.240 um, utilization 46.2%
   * - clock tree
     -
     -
     - 3,073 tree buffers, 1,105 balance buffers, 16 macro clock buffers
   * - edits
     -
     -
     - 25, 6, 4 and 1 leaf nets split in four rounds; last global route: 0
       clock pins over 45 ps, worst 43.5 ps
   * - route, global route
     - -52.2 ps before repair, +5.8 ps after
     - -4.0 / -19.1 ps before, +32.0 / +13.9 ps after (3,830 hold buffers)
     - 0 overflow; clock pins: 0 over 60 ps, worst 51.5 ps (record 009: 20
       over 60 ps, worst 79.0 ps)
   * - detailed route, extracted
     - +14.0 ps
     - +25.5 / +4.2 ps
     - 0 router violations (38,005 after the first pass), 0 antenna
       violations, 0 slew violations; clock pins: 0 over 50 ps, worst 43.2 ps
       (record 009: 15 over 60 ps, worst 63.5 ps)
   * - ECO
     - +10.6 ps
     - +25.5 / +4.2 ps
     - no clock driver over 55 ps; hold swaps found no cell; leakage recovery
       kept 11,933 cells at LVT, 3,387 back in four rounds
   * - final
     - +10.6 ps
     - +25.5 / +4.2 ps
     - 117,923 standard cells; clock pins worst 43.2 ps

The sign-off run inside ``make signoff`` (``--record``, lock judged) ended::

    FAIL  rebuilt      0 of 3 items passed
            fail views/rdh.lef: differs from build/rdh/views/rdh.lef
            fail views/rdh_SS.lib: 11683 entries differ from build/rdh/views/rdh_SS.lib: ...
            fail views/rdh_FF.lib: 11411 entries differ from build/rdh/views/rdh_FF.lib: ...
    FAIL  clocks       16 of 18 items passed
            fail pending/slew/func/TT: nothing fails under the pending row rdh:clocks:slew/func/TT: remove the row
            fail pending/slew/shift/TT: nothing fails under the pending row rdh:clocks:slew/shift/TT: remove the row
    FAIL  goals        5 of 6 items passed
            fail pending/die_area_um2/max: nothing fails under the pending row rdh:goals:die_area_um2/max: remove the row
    SIGNOFF FAIL rdh (not signed off): 26 passed; failed: clocks, rebuilt, goals; not applicable: frozen, antenna, levels, faults, record

Passed: lock, size, structure, bench 15/15, design, grid, coverage,
crossings, equiv, rtl, mutants, placement, macros, lvs, gatesim 22/22, drc
(80 of 400 windows), parasitics, electrical 13/13, slack 36/36, corners,
power, ir, exceptions, constrained 19/19, sdc 21/21, routing 6/6. Its
figures: setup +10.643 ps (func, SS), hold +4.236 ps (FF) and +25.493 ps
(SS), clock-pin slew 40.97 ps at TT, clock skew 59.5 ps, mean clock arrival
355.2 ps at SS, IR drop 0.66%, power 43.10 mW, die 192.294 x 192.240 um
(36,966.6 um2).

- ``clocks`` and ``goals`` met every limit; their failed items ask for the
  removal of the pending rows of record 009's misses, under which nothing
  failed. The rows are removed (commit f4b7527).
- ``rebuilt`` compared the release 1.0 views in ``views/`` with this build's;
  this build's views are committed (commit f4b7527).
- Hold at FF: the worst path runs from bank 0's ``update_sum[118]`` through
  a hold buffer and the write-data buffers into its upper macro (+4.2 ps),
  under the 6 ps kept for the top's flat timing. The ECO's hold search
  returned no path, since its bound was passed in seconds to a command that
  takes picoseconds (mended in commit 2c13d87, runs/015).

The project's own checks in the same target passed: xprop, floorplan and
scan, scan shift, and the power windows::

    idle/full                4.6%   limit 15%, ok
    quarter/full            39.8%   limit 40%, ok
    spread_quarter/full     59.5%   reported only
    gated flip-flops        99.8%   20650 of 20698, at least 92%
    SLVT cells               3.0%   3581 of 117923 standard cells, at most 25%

Power by part, mW (typical corner, the build's SPEF), with record 009's
release build for comparison::

    mW                          idle         quarter  spread_quarter            full
    clock tree                 1.766           5.458           7.871          11.687
    clock gates                0.100           0.163           0.197           0.231
    flip-flops                 0.116           6.344          10.038          18.090
    logic                      0.172           6.568           9.609          16.585
    macros                     1.031          11.895          11.895          11.895
    (record 009: clock tree 1.732 / 5.417 / 7.898 / 11.591)

The clock tree drew 0.04 mW more in the quarter window and 0.10 mW more at
full load than in record 009's build, whose tree was built on a die 0.27 um
wider and had 13 fewer twin buffers; which of the two made the difference was
not measured. Quarter/full moved from 39.7% to 39.8%, 0.2 points under the
limit.

Release run on the closure build
--------------------------------

``signoff run signoff/rdh.toml --release`` on the same build, in the clone
fast-forwarded to commit f4b7527 (the build's views, record, power feed
points and layout picture committed, ``signoff/pending`` emptied; no build
input changed), from 08:18 to 09:21::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       29 of 29 items passed
    SIGNOFF PASS rdh: 30 passed; not applicable: frozen, antenna, levels, faults

The other 25 checks passed as in the run inside ``make signoff``: size,
design, structure, bench 15/15, placement, coverage, crossings, equiv, rtl,
mutants, grid, gatesim 22/22, macros, drc, parasitics, electrical 13/13,
slack 36/36, corners, lvs, power, ir, exceptions, constrained 19/19, sdc
21/21, routing 6/6. The release bars allow nothing open, and none is listed.

The verdict of the ``make signoff`` itself stays SIGNOFF FAIL: a build
whose layout changes can pass ``rebuilt`` and the pending rows only once its
own views and record are committed, which is after the build. A later
``make signoff`` of f4b7527 or a descendant with no build input changed
would judge the same layout in one piece; it was not run here (about 5 h).

DRC on further windows
----------------------

Sign-off's DRC runs the deck on 80 of the die's 400 windows, drawn by a
seed. On the closure build, ``signoff run signoff/rdh.toml --only drc
--seed S`` ran with seeds 11, 12, 13 and 14 (each ``-j 3`` with its own
``--out``, 13 minutes side by side). ``scripts/drc_windows.py``
places each run's windows on the 20 x 20 grid::

    rdh: pass, 0 violations, 80 windows, 80 not in an earlier draw
    drc_seed11: pass, 0 violations, 80 windows, 56 not in an earlier draw
    drc_seed12: pass, 0 violations, 80 windows, 46 not in an earlier draw
    drc_seed13: pass, 0 violations, 80 windows, 35 not in an earlier draw
    drc_seed14: pass, 0 violations, 80 windows, 28 not in an earlier draw
    245 distinct windows of 400 in 5 draws

The first line is the run inside ``make signoff`` (its own seed). Each draw
passed with no violation beyond the 14 rules that stock blocks break too
(28,228 to 28,808 such markers a draw, not judged). 155 windows were in none
of the five draws.

Release 1.1 build
=================

The flow of commit c03e97a (clock-tree stage of runs/011 with the balance on
global route of runs/013, edits stage without trunk splits) was built in one
``make signoff`` from a fresh clone of c03e97a in a folder beside the locked
limits, at 8 threads, 04:39 to 10:32. Stage times: synthesis to 04:42,
floorplan 04:43, global placement 04:58, placement 04:59, clock tree 05:23,
edits 05:46, route 08:46 (global route and repair to 06:32, detailed route
and extraction after it, 0 violations), ECO 08:51, finish and GDS 08:56,
views 09:01; the sign-off run and the project's own checks ran after that.

The build repeats the trials of runs/013 exactly up to global route: the
clock-tree stage's log equals trial 3's (757 balance buffers, 598 hold
buffers, branch means 420.9 to 440.7 ps from 10% to 90%), the edits stage's
log equals trial 5's, and the route stage read, after its repair, setup
+3.1 ps at SS and hold +13.5 ps at FF on global route, as trial 5 did.

Sign-off run
------------

The ``signoff run --record`` inside ``make signoff``:

::

    PASS  lock         3 of 3 items passed
    FAIL  rebuilt      0 of 3 items passed
            fail views/rdh.lef: differs from build/rdh/views/rdh.lef
            fail views/rdh_SS.lib: 11524 entries differ from build/rdh/views/rdh_SS.lib: rdh/area (20364.133 against 19076.850), ...
            fail views/rdh_FF.lib: 11980 entries differ from build/rdh/views/rdh_FF.lib: rdh/area (20364.133 against 19076.850), ...
    PASS  size, design 14/14, structure 7/7, bench 15/15, coverage 3/3, crossings 7/7, equiv 6/6,
          mutants 2/2, rtl 6/6, gatesim 22/22, placement 4/4, grid 7/7, drc 3/3, lvs 7/7, macros 7/7,
          power 4/4, parasitics 3/3, electrical 13/13, slack 36/36, corners 11/11, ir 2/2,
          exceptions 3/3, clocks 16/16, constrained 19/19, sdc 21/21, routing 6/6, goals 5/5
    SIGNOFF FAIL rdh (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna,
      levels, faults, record

(the PASS lines are gathered here; each is one line in the run's output).
``rebuilt`` compared the closure build's views in ``views/`` with this
build's; the new views were committed after the run (d139c54), with the
run's ``runs/signoff.csv``. The feed points that ``make signoff`` writes
(``signoff/rdh.sources.toml``) came out unchanged. Its figures: setup
+5.399 ps at SS (func; shift +5.455 ns), hold +5.257 ps at FF and +20.636 ps
at SS, ``power_mw`` 40.481 mW (43.104 in the closure build), IR drop 0.58%,
clock-pin slew 44.59 ps at TT, mean clock arrival 345.2 ps at SS, die
36,966.6 um2, 108,415 placed cells, cell area 16,882.6 um2 (18,175.9),
wire length 773,236 um (708,488). The checks of clocks, sdc, constrained
and exceptions took 81 min and routing 91 min, against 59 and 64 min in the
closure build, since the four DRC draws below ran beside them.

Timing through the stages
-------------------------

Flow reports (``route_summary.rpt``, ``eco_summary.rpt``,
``final_summary.rpt``) and sign-off, in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Closure build (runs/010)
     - Release 1.1 build
     - Target of release 1.1
   * - setup SS, global route after repair
     - +5.8
     - +3.1
     -
   * - setup SS, extracted, before the ECO
     - +14.0
     - **-18.1**
     - at least +10
   * - setup SS after the ECO's swaps (route stage's parasitics)
     - +10.6
     - +10.3
     -
   * - setup SS, final extraction (flow)
     - +10.6
     - +5.4
     -
   * - setup SS, sign-off
     - +10.64
     - +5.40
     - met
   * - hold FF, extracted, before the ECO
     - +4.2
     - +4.4
     -
   * - hold FF, sign-off
     - +4.24
     - +5.26
     - at least +6
   * - hold SS, final extraction (flow)
     - +25.5
     - +20.6
     - at least +6
   * - clock pins at TT, worst (flow, final)
     - 43.2
     - 44.6
     - at most 55

Setup before the ECO. The 18 endpoints under 0 ps at SS on the extracted
database are all launched by bank 2's ``read_tag[2]`` and end on the
``count_value`` registers of bank 2's count groups 19 to 23 (worst -18.1 ps,
count group 23, entry 2, ``count_value[4]``). These are the tag-decode paths
whose setup moved by about 15 ps with the global router's choice in the
replay of runs/013: the read tag drives buffers with 27 to 53 loads over long
wires, and the count groups' branches are clocked 5 to 25 ps before the
bank's read branch. The ECO swapped 17 cells on them to SLVT (setup +16.0
ps), and its leakage recovery then returned 11,937 of 15,406 SLVT cells to LVT
and left setup at +10.3 ps on the route stage's parasitics; fill and the final
extraction read +5.4 ps. The closure build read +14.0 ps before the ECO; its
clock arrivals on these paths were not read.

Hold at FF. The worst hold path on the extracted database is a scan link
from bank 0's queue slot 2 (``slot_data[55]``) to bank 1's queue slot 1
(``slot_tag[4]``), +4.4 ps. The ECO's hold search returned no path: its bound
was passed in seconds to a command that takes picoseconds (mended in commit
2c13d87, runs/015). A hold buffer there needs the ECO's reroute. The route stage repairs hold to
16 ps on global route, and detailed routing took 9.1 ps of it at FF
(+13.5 ps at global route).

Power by part, before and after
-------------------------------

Power check of ``make signoff`` (``scripts/power_windows.py`` on the final
database with its SPEF, typical corner, the bench's windows), sorted by
``scripts/power_parts.py``; the closure build's figures are runs/011's. mW:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Part
     - Cells, closure / release 1.1
     - Idle
     - Quarter
     - Spread quarter
     - Full
   * - standard cells
     - 117,923 / 108,415
     - 2.155 / 1.359
     - 18.532 / 16.337
     - 27.715 / 24.727
     - 46.592 / 42.038
   * - clock tree above the gates
     - 121 / 120
     - 1.309 / 0.886
     - 1.309 / 0.886
     - 1.309 / 0.886
     - 1.309 / 0.886
   * - balance buffers above the gates
     - 320 / 48
     - 0.409 / 0.059
     - 0.409 / 0.059
     - 0.409 / 0.059
     - 0.409 / 0.059
   * - clock gates
     - 316 / 316
     - 0.100 / 0.100
     - 0.163 / 0.164
     - 0.197 / 0.198
     - 0.231 / 0.233
   * - clock tree below the gates
     - 2,989 / 2,988
     - 0.041 / 0.017
     - 3.531 / 2.120
     - 5.888 / 3.620
     - 9.579 / 5.819
   * - balance buffers below the gates
     - 785 / 709
     - 0.007 / 0.008
     - 0.151 / 0.123
     - 0.207 / 0.172
     - 0.332 / 0.283
   * - macro clock buffers
     - 16 / 16
     - 0.000 / 0.000
     - 0.058 / 0.058
     - 0.058 / 0.058
     - 0.058 / 0.058
   * - flip-flops
     - 20,698 / 20,698
     - 0.116 / 0.116
     - 6.344 / 6.439
     - 10.038 / 10.168
     - 18.090 / 18.326
   * - hold buffers on scan links
     - 11,526 / 2,160
     - 0.004 / 0.001
     - 0.220 / 0.052
     - 0.293 / 0.067
     - 0.672 / 0.145
   * - hold buffers on PE inputs
     - 4,554 / 4,471
     - 0.002 / 0.002
     - 0.406 / 0.382
     - 0.414 / 0.388
     - 1.648 / 1.556
   * - hold buffers within the banks
     - 1,095 / 562
     - 0.000 / 0.000
     - 0.081 / 0.035
     - 0.082 / 0.036
     - 0.081 / 0.035
   * - other hold buffers
     - 1,142 / 1,027
     - 0.000 / 0.000
     - 0.003 / 0.004
     - 0.004 / 0.019
     - 0.011 / 0.047
   * - I/O buffers, tie cells, scan enable tree
     - 1,354 / 1,354
     - 0.007 / 0.007
     - 0.008 / 0.007
     - 0.008 / 0.007
     - 0.008 / 0.007
   * - logic of the units
     - 73,007 / 73,946
     - 0.159 / 0.163
     - 5.848 / 6.007
     - 8.807 / 9.047
     - 14.165 / 14.583

By unit (each unit with the clock buffers that clock its registers), full
load in mW, closure / release 1.1: merge trees 20.143 / 18.865, port buffers
10.244 / 9.027, combine 5.808 / 5.460, banks 5.026 / 4.600, result port
1.063 / 0.968, crossbar 0.476 / 0.477, top-level clock, status, reset and
register port 1.413 / 0.849 (shared trunk 0.364, status and reset 0.314,
top-level logic 0.159, register port 0.012). In the quarter window the banks
take 4.502 mW, the result port 0.969 and the crossbar 0.476, within 0.1 mW of
their full-load figures: they work once for each update, and the quarter
window carries as many updates into the banks as the full one.

The release build has 9,508 fewer cells than the closure build: 9,366 fewer
hold buffers on scan links (chains stitched again by clock leaf), 272 fewer
balance buffers ahead of a gate, 533 fewer in the banks. The clock tree
(above and below the gates, balance and macro buffers) takes 7.10 mW at full
load against 11.69 mW. Flip-flops and the units' logic take 0.65 mW
more at full load (18.33 against 18.09 mW and 14.58 against 14.17 mW); the
cause was not traced.

Power against the targets of release 1.1
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - Closure build
     - Release 1.1 build
     - Target
   * - full load, standard cells
     - 46.59 mW
     - **42.04 mW**
     - at most 42.0 mW (missed by 0.04 mW)
   * - quarter load / full load
     - 39.8% (18.53 mW)
     - **38.9%** (16.34 mW)
     - at most 38% (limit 40%)
   * - idle
     - 2.16 mW (4.6%)
     - 1.36 mW (3.2%)
     - no higher than 2.16 mW
   * - sign-off ``power_mw``
     - 43.10
     - 40.48
     - below 43.10
   * - SLVT share
     - 3.0%
     - 3.4% (3,700 of 108,415)
     - at most 25%
   * - gated flip-flops
     - 99.8%
     - 99.8% (20,650 of 20,698)
     - at least 92%

Release run
-----------

``signoff run signoff/rdh.toml --release --out build/signoff/release`` on the
same build, in the clone moved on to commit d139c54 (the build's views and
``runs/signoff.csv``; no build input changed), 10:32 to 12:02::

    PASS  rebuilt      3 of 3 items passed
    PASS  lock, size, design, structure, bench 15/15, coverage, crossings, equiv, mutants, rtl,
          gatesim 22/22, lvs, grid, placement, macros, drc, power, electrical 13/13, parasitics,
          slack 36/36, corners 11/11, ir, exceptions, clocks 16/16, constrained 19/19, sdc 21/21,
          routing 6/6, goals 5/5
    PASS  record       29 of 29 items passed
    SIGNOFF PASS rdh: 30 passed; not applicable: frozen, antenna, levels, faults

(the PASS lines are gathered here). Release 1.1 is signed off on this build.

DRC on further windows
----------------------

Sign-off's DRC runs the deck on 80 of the die's 400 windows, drawn by a
seed. On this build, ``signoff run signoff/rdh.toml --only drc --seed S -j 2``
ran with seeds 21, 22, 23 and 24, each with its own ``--out``, side by side
with the sign-off run (09:00 to 09:30). ``scripts/drc_windows.py`` with the
sign-off run's folder first:

::

    build/signoff/rdh: pass, 0 violations, 80 windows, 80 not in an earlier draw
    build/signoff/drc_seed21: pass, 0 violations, 80 windows, 59 not in an earlier draw
    build/signoff/drc_seed22: pass, 0 violations, 80 windows, 44 not in an earlier draw
    build/signoff/drc_seed23: pass, 0 violations, 80 windows, 37 not in an earlier draw
    build/signoff/drc_seed24: pass, 0 violations, 80 windows, 27 not in an earlier draw
    247 distinct windows of 400 in 5 draws

Each draw passed with no violation beyond the 14 rules that stock blocks
break too (not judged). 153 windows were in none of the five draws.

Own checks
----------

In the same ``make signoff``: four-state simulation (and its copy without the
result valid reset, which failed as it must), floorplan and scan check (16
chains, 1,375 to 1,376 flops on ``clk``, 63 on ``cfg_clk``), scan shift
simulation of the routed netlist (16 of 16 chains pass), and the power check
(PASS). All passed.

Not run, and open
-----------------

- No second ``make signoff`` of a commit that carries this build's views and
  record was run, so no single ``make signoff`` of release 1.1 has given
  SIGNOFF PASS in one piece; the first build of a changed flow fails
  ``rebuilt`` by its nature (views committed after the build), and the
  ``--release`` run above is the sign-off of this build.
- Setup before the ECO (-18.1 ps against +10 ps), hold at FF (+5.26 against
  +6 ps), full-load power (42.04 mW against 42.0) and quarter/full (38.9%
  against 38%) miss the targets of release 1.1; no limit of the
  specification is missed.

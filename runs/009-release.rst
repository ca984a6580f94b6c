Last closure fixes and the release 1.0 build
============================================

Record 008's closure build (a fresh clone of 7515c11 with 08d8762 and d96e640)
missed four things at its final database: setup at SS by 6.5 ps on one merge
tree root's entry gate enable, slew at FF on 10 pins of one net, 15 clock pins
over 60 ps at TT on one leaf net and one gate's clock pin at 70.1 ps, and
quarter-load power at 40.1% of full load. This record gives the cause of
each, the fix, the trial of each fix on that build's databases, and the
release build.

Trials ran in scratch folders on record 008's databases with 4 threads, each
stage script as committed (``flow/edits.tcl``, ``flow/route.tcl`` with
``ROUTE_STOP=grt``, ``flow/eco.tcl``, ``flow/finish.tcl``), and
``scripts/power_windows.py`` on the trial's final database with its own
extracted SPEF.

Setup at a root entry gate's enable
-----------------------------------

Sign-off's worst path (record 008's build, ``timing/func/SS/setup.rpt``) runs
from bank 0's ``update_release`` register (clock at 388 ps) through the
crossbar, the combine stage and tree 2's root to the enable of the root's
entry gate, whose clock pin sits at 241 ps below the tree gate: 0.79 ns of
data against 0.80 ns of time. Every data cell on it was SLVT already, so the
ECO's swaps found nothing, and the global-route repair had left it at
-27.3 ps against its 15 ps margin. One 113 ps step is the wire of a 75-load
net in the root (a BUFx24 to an OR3x1).

Fix (commit d71b66d): where no data cell of a failing path is left to swap,
the ECO swaps the path's ends in place: the endpoint's clock gate goes to its
SLVT twin (ENA setup 34 ps at SS against 41 ps for ICGx1) and the launching
register to its SLVT twin where its output keeps 10 ps of hold slack. Each
swap is kept only if setup gains and hold keeps its margin.

Trial on record 008's routed database (``eco_summary.rpt``)::

    after the swaps, on the route stage's parasitics
      slow  setup  worst     -6.9 ps  total       -6.9 ps
    setup still missed at SS: threshold-voltage swaps at the failing paths' gates and registers
      gate g_tree\[2\].u_tree.u_root/g_entry\[0\].u_gate_entry.u_icg to SLVT: setup -0.2 ps SS, hold 19.4 ps SS, 7.1 ps FF
      register g_bank\[0\].u_bank/update_release$_DFF_P_ to SLVT: setup 7.9 ps SS, hold 19.4 ps SS, 7.1 ps FF

The cause upstream, a root's entry gate clocked 147 ps ahead of the
registers it launches from, stays: it follows from the tree gates' tap-up,
which keeps the merge trees' registers in step with the rest.

Slew at FF on one net
---------------------

All 10 pins are loads of ``net2964``, driven by the placement buffer
``place2964`` (BUFx10, 96 loads, 27 um away). The global-route repair cleared
it with a slew margin of 20%; extraction read it at 326.3 ps against the
kit's 320 ps at FF. Fix (commit d71b66d): a margin of 30% in the route stage's
``repair_design``.

A swap of ``place2964`` to its SLVT twin in the ECO was tried first: it took
the count from 10 to 8, and the timer then read setup at -1,095.9 ps at SS and
-812.2 ps at FF in the same session, which no cell delay explains. The cause
was not found; the swap was taken out of the ECO and is not in any build.

Clock pins over 60 ps
---------------------

The 15 register clock pins were all on one leaf net of bank 1's result queue,
whose 16 registers lie 15 to 22 um from their BUFx12. The edits stage had
split it, but the split moves the farther half to a twin among them and
leaves the nearer half on the buffer, which was as far from them as before.
The gate clock pin at 70.1 ps was outside the list that the rules judge,
which held register clock pins only.

Fix (commit d71b66d): the slew rules of the edits, route and ECO stages
judge every clock pin (registers, clock gates, macros), and a split leaf's
buffer moves to the centroid of the sinks that it keeps.

Trial of the edits and the route stage to global route on record 008's
clock-tree database (``edits_summary.rpt``, ``route_summary.rpt``):

.. list-table::
   :header-rows: 1

   * - at global route, before repair
     - record 008
     - trial
   * - leaf nets split in the edits stage
     - 22
     - 23
   * - clock pins over 60 ps at TT
     - 24
     - 20
   * - clock pins over 50 ps at TT
     - 48
     - 29
   * - worst clock pin at TT
     - 86.8 ps
     - 79.0 ps
   * - slew violations
     - 59
     - 20
   * - setup at SS after the repair (15 ps margin)
     - -29.0 ps
     - -10.9 ps
   * - hold after the repair, SS / FF
     - +26.7 / +13.8 ps
     - +30.8 / +14.3 ps
   * - slew violations after the repair (margin 20% / 30%)
     - 0
     - 0

The global-route estimate reads clock pins higher than extraction (record
008: 24 pins over 60 ps there, 15 extracted); the trial was not routed, so
its extracted figure is that of the release build below.

Quarter-load power: leakage recovery
------------------------------------

Leakage counts alike in every window, so it weighs most at quarter load. In
record 008's routed power the SLVT cells (13.1% of cells) leaked 0.22 to
0.25 mW at TT and the LVT cells 0.15 to 0.17 mW. Most SLVT cells sit on paths
with slack to spare.

Fix (commit 8b0f8e9): the ECO's last step swaps each SLVT combinational cell
or buffer off the clock network whose output keeps 25 ps of setup slack at SS
to its LVT twin in place; endpoints that fall under 10 ps (or under their
slack before) get their paths' recovered cells back, round by round, and all
go back if that does not converge.

Trial on record 008's routed database, through the finish stage, measured by
``scripts/power_windows.py`` with the trial's extracted SPEF::

    SLVT cells with 25 ps of setup slack or more, to LVT: 15275; setup -79.5 ps SS
    round 1: 2608 cells back to SLVT on 2386 paths under 7.9 ps; setup -8.0 ps SS
    round 2: 44 cells back to SLVT on 79 paths under 7.9 ps; setup 2.0 ps SS
    round 3: 15 cells back to SLVT on 3 paths under 7.9 ps; setup 4.5 ps SS
    round 4: 18 cells back to SLVT on 2 paths under 7.9 ps; setup 7.7 ps SS
    round 5: 8 cells back to SLVT on 1 paths under 7.9 ps; setup 8.1 ps SS
    cells kept at LVT: 12582, back to SLVT: 2693

    idle/full                4.5%   limit 15%, ok
    quarter/full            39.7%   limit 40%, ok
    SLVT cells               2.5%   2940 of 118433 standard cells, at most 25%

.. list-table::
   :header-rows: 1

   * - mW
     - idle, 008
     - idle, trial
     - quarter, 008
     - quarter, trial
     - full, 008
     - full, trial
   * - clock tree
     - 1.722
     - 1.722
     - 5.411
     - 5.411
     - 11.587
     - 11.588
   * - clock gates
     - 0.100
     - 0.100
     - 0.162
     - 0.162
     - 0.229
     - 0.229
   * - flip-flops
     - 0.116
     - 0.116
     - 6.371
     - 6.369
     - 18.125
     - 18.121
   * - logic
     - 0.342
     - 0.163
     - 6.915
     - 6.533
     - 17.074
     - 16.595
   * - standard cells
     - 2.280
     - 2.101
     - 18.858
     - 18.475
     - 47.015
     - 46.532
   * - quarter / full
     -
     -
     - 40.1%
     - 39.7%
     -
     -

The logic's internal power falls with its leakage, since an LVT cell switches
less charge than its SLVT twin. The trial meets the limit by 0.3 points, short
of the 38% aimed at in the closure plan.

Release 1.0 build
-----------------

A fresh clone of commit 8b0f8e9 in a folder beside the locked limits, with an
empty build folder and its own home folder, ran ``make signoff`` with 8
threads from 20:00 to 01:06 (detailed routing about 2 h 20 min, peak about
41 GB). Stage figures from the flow's reports:

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS / FF
     - other
   * - clock tree
     - as record 008 (same inputs)
     -
     - 1,146 balance buffers, 16 macro clock buffers
   * - edits, global route
     - -61.3 ps before repair, -10.9 ps after
     - +30.8 / +14.3 ps after repair
     - 23 leaf nets split; 20 clock pins over 60 ps by the estimate, worst 79.0 ps
   * - detailed route, extracted
     - +16.3 ps
     - +24.2 / +3.1 ps
     - 0 router violations; 0 slew violations; 15 clock pins over 60 ps, worst 63.5 ps
   * - ECO
     - +12.6 ps
     - +24.2 / +3.1 ps
     - 2 clock leaf drivers to SLVT (11 pins over 60 ps, 62.4 ps); hold swaps found no cell;
       leakage recovery kept 12,365 cells at LVT, 2,923 back in five rounds
   * - final
     - +12.0 ps
     - +23.8 / +3.2 ps
     - 118,388 standard cells

The sign-off run inside ``make signoff`` (``--record``, lock judged) ended::

    FAIL  rebuilt      0 of 3 items passed
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 62.43 ps (at most 60), g_bank[0].u_bank/g_queue_slot[0].slot_data[106]$_DFF_P_/CLK; 11 of 20698 pins over
            fail slew/shift/TT: 62.43 ps (at most 60), g_bank[0].u_bank/g_queue_slot[0].slot_data[106]$_DFF_P_/CLK; 11 of 20698 pins over
    FAIL  goals        4 of 5 items passed
            fail die_area_um2/max: 37070 (at most 36967)
    SIGNOFF FAIL rdh (not signed off): 26 passed; failed: clocks, rebuilt, goals; not applicable: frozen, antenna, levels, faults, record

Passed: lock, size, structure, bench 15/15, design, placement, coverage,
crossings, equiv, rtl, mutants, lvs, gatesim 22/22, grid, macros, drc (80 of
400 windows), power, parasitics, electrical 13/13, slack 36/36, corners, ir,
exceptions, constrained 19/19, sdc 21/21, routing 6/6. Its figures: setup
+12.03 ps (func, SS), hold +3.237 ps (FF) and +23.76 ps (SS), IR drop 0.836%,
clock skew 62.5 ps, mean clock arrival 355.1 ps at SS, die 192.564 x
192.510 um.

- ``rebuilt`` compared the committed views of record 007 with the new ones;
  the build's views were committed afterwards (a3e4757).
- ``clocks``: the 11 pins are on two leaf nets of bank 0's result queue
  (slots 0 and 2), BUFx12 drivers (SLVT after the ECO) 12 to 20 um from
  their registers, routed on M2 and M3. The split rule judged them under its
  45 ps threshold at global route. Listed in ``signoff/pending`` after three
  attempts; the worst pin went from 75.0 to 62.43 ps.
- ``goals``: the floorplan stage sizes the core from the synthesized cell
  area at 46% utilization. The merge-tree gates added after freeze grew the
  core from 187.974 x 187.920 um to 188.244 x 188.190 um, and the outline
  fixed at freeze was not held. Record 008's build had the same die; its
  sign-off run had not reached the goals check. Listed in
  ``signoff/pending``; the fix (a fixed die in the floorplan stage) needs a
  full build.
- Hold at FF keeps 3.2 ps against the 6 ps aimed at for the top's flat
  timing: a scan path from bank 0's ``input_tag[4]`` into bank 2's
  ``input_tag[6]`` (``SI``), with no cell between the registers and 41 ps of
  clock skew between the two banks' input branches. The route stage's hold
  repair at 16 ps of margin left it at +14.3 ps by the global-route estimate.

The project's own checks in the same target passed: xprop, floorplan and
scan, scan shift, and the power windows::

    idle/full                4.5%   limit 15%, ok
    quarter/full            39.7%   limit 40%, ok
    spread_quarter/full     59.6%   reported only
    gated flip-flops        99.8%   20650 of 20698, at least 92%
    SLVT cells               2.7%   3150 of 118388 standard cells, at most 25%

Power by part, mW (typical corner, the build's SPEF)::

    mW                          idle         quarter  spread_quarter            full
    clock tree                 1.732           5.417           7.898          11.591
    clock gates                0.100           0.162           0.196           0.229
    flip-flops                 0.116           6.365          10.046          18.105
    logic                      0.167           6.539           9.607          16.605
    macros                     1.031          11.895          11.895          11.895

The views of the build were copied to ``views/``, its ``runs/signoff.csv``
and power feed points committed, and the pending rows written (a3e4757,
47366c9).

Release run
-----------

``signoff run signoff/rdh.toml --release`` on the same build, in the clone
fast-forwarded to the release commit 47366c9 (views, record, feed points and
pending rows committed; no build input changed), from 01:06 to 02:17::

    PASS  rebuilt      3 of 3 items passed
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 62.43 ps (at most 60), g_bank[0].u_bank/g_queue_slot[0].slot_data[106]$_DFF_P_/CLK; 11 of 20698 pins over [open: ...]
            fail slew/shift/TT: 62.43 ps (at most 60), ... [open: ...]
    FAIL  goals        4 of 5 items passed
            fail die_area_um2/max: 37070 (at most 36967) [open: ...]
    PASS  record       29 of 29 items passed
    SIGNOFF FAIL rdh (not signed off): 28 passed; failed: clocks, goals; not applicable: frozen, antenna, levels, faults

The release bars allow nothing open, so the two pending misses fail it.
Every other check passed, with the same figures as the run inside ``make
signoff``.

After the release: the frozen outline
-------------------------------------

Commit 921b0b4 changes the floorplan stage, which now takes the core as
the frozen 3,481 sites by 696 rows (187.974 x 187.920 um, die 192.294 x
192.240 um) and reports the utilization that this gives, stopping outside 44
to 48%; it gives 46.2%. A fresh clone's ``.ci/run`` passed on it (18 min 7 s), and it has
not been routed; the next full build starts from it.

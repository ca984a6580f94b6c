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

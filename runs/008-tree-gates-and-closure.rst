Merge-tree clock gates, clock balance under the gates, and the closure run
=========================================================================

Record 007 left one design miss, quarter-load power at 41.4% of full load
against 40% (R9), and thin margins in setup, hold and clock-pin slew. This
record covers the power diagnosis on the routed database of record 007, the
change to the clock gating and the clock-tree stage, the trials at the
clock-tree stage, and the clean-checkout run of the closure commit.

Where the always-running clock power goes
-----------------------------------------

The instance power of record 007's routed database (``build/power/6_final``,
typical corner, the build's SPEF), summed by kind of clock cell:

.. list-table::
   :header-rows: 1

   * - clock cells, mW
     - count
     - idle
     - quarter
     - full
   * - root tree of ``clk`` (99 of them delay buffers of the tree builder)
     - 166
     - 1.452
     - 1.452
     - 1.452
   * - balance buffers ahead of the gates
     - 428
     - 0.818
     - 0.818
     - 0.818
   * - clock gates
     - 312
     - 0.117
     - 0.183
     - 0.247
   * - buffers under the gates
     - 2,893
     - 0.040
     - 3.470
     - 9.285

The gates' own clock pins cost little (4 µW for twelve idle gates). What
runs in every window is the tree above the gates, 2.3 mW of the 19.50 mW in
the quarter window, and more than half of it is delay that balances the
gates' branches: the tree builder's delay buffers and the balance buffers
ahead of the gates. A gate per merge tree removes only the trunk's share
that reaches the idle trees' 36 node gates, about 0.3 mW by that share,
which alone does not reach 40%.

Change
------

Commit 93e8601 put a clock gate ahead of each merge tree's node gates and
one ahead of each group of four port buffers, with enables that cover every
condition under which a gate below opens (proved by ``make gates``). A check
of the change before its RTL was written is in *Design review*, rows R18 to
R25. At the clock-tree stage the port group gates' enables, which must see
``pe_valid`` in the cycle of a transfer at a clock pin one gate and a small
tree ahead of the leaf gates, missed setup at SS::

    -78.451 ps  g_port_group[3].u_gate_group.u_icg/ENA   (trial B)
    -24.194 ps  g_port_group[2].u_gate_group.u_icg/ENA   (trial A)

Commit 2e9604f took the port group gates out again and kept the four tree
gates. The clock-tree stage now builds the tree to the gates' clock pins
(no delay buffers of the tree builder), moves each tree gate's clock input
up the trunk by the delay that the gate and its small tree add, and
balances the gated branches with BUFx2 under each gate, where they run only
while the gate is open, unless the gate's enable has less than 30 ps of
setup slack (commit 7515c11).

Trials at the clock-tree stage
------------------------------

Each trial ran the clock-tree stage on a placed database of the same RTL
(the first three with the port group gates) in a scratch folder.

.. list-table::
   :header-rows: 1

   * - trial
     - tree builder
     - balance
     - gated branches before the balance (SS mean arrival)
     - balance buffers (under gates)
     - rounds
   * - old stage script
     - with delay buffers
     - ahead of the gates, one a round
     - -
     - 580
     - 5
   * - A
     - without
     - under the gates, one a round
     - -
     - 2,408 (1,834), 22 branches still early
     - 12
   * - B
     - with delay buffers
     - under the gates, one a round
     - median 528.6, max 581.1 ps
     - 1,371 (948)
     - 12
   * - D
     - without
     - one BUFx2 for each 25 ps early
     - median 367.7, max 443.4 ps
     - 1,521 (1,121)
     - 4
   * - closure run (tree gates only)
     - without
     - one BUFx2 for each 25 ps early
     - median 363.1, max 421.9 ps
     - 1,146 (788)
     - 3

With the tree builder's own insertion delay, each tree gate's whole depth
was balanced by delay buffers above the other gates, which pushed the
median branch to 529 ps (trial B). Without it, the branches start within a
few buffer delays of each other and the balance converges in three or four
rounds.

The clock-tree stage of the closure run (``cts_summary.rpt``)::

    slow  setup  worst      4.0 ps  total        0.0 ps
    slow  hold   worst      8.4 ps  total        0.0 ps
    fast  hold   worst     -2.5 ps  total       -2.5 ps
    clk slow    arrival at 20643 registers: min 380.9  mean 395.4  max 415.8 ps
    clock pin slew at typical: worst 76.0 ps at g_port[7].u_buffer.u_gate_head.u_icg/CLK, 1 pins over 60 ps
    clock tree buffers 3073, balance buffers 1146, slew buffers 0, macro clock buffers 16

Record 007's build had a mean register arrival of 411.7 ps (398.2 to 432.8)
at this stage, with 3,069 clock and 428 balance buffers. The one clock pin
over 60 ps is a gate's clock pin on a trunk net, 44 µm from its buffer; the
stage's slew rule looks at register clock pins only, and it runs before the
tree gates move onto trunk nets.

Power at the clock-tree stage
-----------------------------

``scripts/power_windows.py`` on the clock-tree databases with estimated
wire RC, before (record 007's build) and after (the closure run). The
closure run's database was read with its nets renamed as the finish stage
does, since the balance step names a new buffer and its net alike:

.. list-table::
   :header-rows: 1

   * - mW
     - idle before
     - idle after
     - quarter before
     - quarter after
     - full before
     - full after
   * - clock tree
     - 2.300
     - 1.488
     - 5.372
     - 4.760
     - 10.532
     - 10.234
   * - clock gates
     - 0.117
     - 0.100
     - 0.179
     - 0.158
     - 0.239
     - 0.221
   * - flip-flops
     - 0.116
     - 0.116
     - 6.373
     - 6.384
     - 18.277
     - 18.163
   * - logic
     - 0.311
     - 0.339
     - 6.761
     - 6.716
     - 16.617
     - 16.579
   * - standard cells
     - 2.844
     - 2.044
     - 18.686
     - 18.018
     - 45.664
     - 45.196
   * - quarter / full
     -
     -
     - 40.9%
     - 39.9%
     -
     -

The first reading of the after database gave 38.6%, with 97 cells of the
idle window and 99 of the quarter window at negative leakage (-0.43 mW on one
AO32 of the crossbar). The timer had taken nets that never change in a dump
as holding their first value from time 0, while each dump started at its
window's start: a net held at 1 in the idle window read a static probability
of 4.878, which is 2931.5 ns over 601 ns, and the state-dependent internal
power and leakage of the cells that read it came out wrong. Commit d96e640
rebases each dump to start at 0; the figures above are from it. Record 007's
database reads the same with and without the fix, so its figures stand.

At the clock-tree stage the change takes 0.8 mW off the clock tree at idle
and 0.6 mW in the quarter window, where the balance delay no longer runs
ahead of idle gates and the idle trees' trunk stops. Full load falls by
less, so the ratio gains one point. Record 007 lost another 0.5 points
between this stage and the routed design with its SPEF.

Closure run
-----------

``make signoff`` from a fresh clone of commit 7515c11 in ``/work/closure``,
beside the locked limits, 8 threads, started 13:15. Commits 08d8762 (the
ECO's clock-driver swaps) and d96e640 (the power script's rebased dumps)
were pulled into the clone while the route stage ran; they change only the
ECO stage and the power check, which had not run, so the stages that ran
before are those of the pulled commit as well.

Placement (``place_summary.rpt``, ``place_fanout.rpt``)::

    worst slack max 15.38
    standard cells (no taps) 95018, flops 20698, clock gates 316
    SLVT cells 15398 (16.2%)

Edits (``edits_summary.rpt``)::

    global route, before the edits: 375 slew, 0 capacitance violations; clock pins at TT: 86 over 60 ps, 155 over 45 ps, worst 86.2 ps
    constant nets: 3 split, 239 tie cells added
    port buffers: 44 added
    clock leaf nets with a pin over 45 ps at TT: 22; 22 split with a twin buffer

Route stage, global route (``route_summary.rpt``)::

    global route overflow 0
    global route
      slow  setup  worst    -88.5 ps  total   -43357.0 ps
      fast  hold   worst    -11.7 ps  total     -246.5 ps
    global route: 59 slew, 0 capacitance violations; clock pins at TT: 24 over 60 ps, 48 over 50 ps, worst 86.8 ps
    global route after repair
      slow  setup  worst    -29.0 ps  total      -29.0 ps
      slow  hold   worst     26.7 ps  total        0.0 ps
      fast  hold   worst     13.8 ps  total        0.0 ps

The hold margin of 16 ps left 13.8 ps at FF on global-route parasitics,
where record 007's 10 ps left 9.7 ps. The setup repair with its 15 ps margin
left one endpoint, the enable of ``g_tree[2].u_tree.u_root`` entry 0's gate.
The clock leaf estimate is worse than record 007's at the same point (24
pins over 60 ps against 18). Detailed routing was slower than in record 007
(the first iteration 34 min against 26, at up to 42.8 GB) and ended with 0
violations at 17:40.

Extraction (``route_summary.rpt``)::

    detailed route, extracted
      slow  setup  worst     -7.0 ps  total       -7.0 ps
      slow  hold   worst     19.4 ps  total        0.0 ps
      fast  hold   worst      7.1 ps  total        0.0 ps
    detailed route, extracted: 10 slew, 0 capacitance violations; clock pins at TT: 15 over 60 ps, 19 over 50 ps, worst 76.5 ps

ECO (``eco_summary.rpt``)::

    drivers of clock pins over 55 ps at TT: 2, swapped to SLVT: 2
    after the clock driver swaps: 10 slew, 0 capacitance violations; clock pins at TT: 15 over 60 ps, 15 over 55 ps, worst 75.0 ps
    setup missed at SS: threshold-voltage swaps on the failing paths
      round 1: no cell left to swap
    limits missed; the reroute is not asked for (ECO_REROUTE=1): the routed database is written without a reroute

Hold at FF keeps 7.1 ps, above the 6 ps that the top's flat timing needs.
Setup misses by 6.9 ps on the one enable. The clock pins over 60 ps are the
registers of one leaf net of bank 1's result queue (``g_queue_slot[1]``), a
BUFx12 whose 16 registers lie 15 to 22 µm away, routed on M2 and M3 (read
with the route stage's SPEF at TT, worst 76.5 ps); beside them, the clock pin
of port 7's head gate on a trunk net 44 µm from its buffer reads 70.1 ps.
The twin split of the edits stage had not caught that leaf on its global
route estimate. The balance buffers under the gates are not among them.

Final database and power
------------------------

The finish stage's extraction of the final database (``final_summary.rpt``)::

    slow  setup  worst     -6.5 ps  total       -6.5 ps
    slow  hold   worst     19.3 ps  total        0.0 ps
    fast  hold   worst      7.2 ps  total        0.0 ps
    slew violations 10, capacitance violations 0; clock pins over 60 ps at TT 15, worst 75.0 ps

``scripts/power_windows.py`` on the final database with its SPEF (commit
d96e640, run beside the views in a scratch folder; typical corner)::

    idle/full                4.8%   limit 15%, ok
    quarter/full            40.1%   limit 40%, over
    spread_quarter/full     59.9%   reported only
    gated flip-flops        99.8%   20650 of 20698, at least 92%
    SLVT cells              13.1%   15520 of 118433 standard cells, at most 25%

Routed, before (record 007's build, ECO database) and after (the closure
run), in mW:

.. list-table::
   :header-rows: 1

   * - part
     - idle before
     - idle after
     - quarter before
     - quarter after
     - full before
     - full after
   * - clock tree
     - 2.632
     - 1.722
     - 6.127
     - 5.411
     - 11.942
     - 11.587
   * - clock gates
     - 0.117
     - 0.100
     - 0.183
     - 0.162
     - 0.247
     - 0.229
   * - flip-flops
     - 0.116
     - 0.116
     - 6.366
     - 6.371
     - 18.233
     - 18.125
   * - logic
     - 0.312
     - 0.342
     - 6.824
     - 6.915
     - 16.649
     - 17.074
   * - banks (unit ``g_bank.u_bank``)
     - 0.796
     - 0.229
     - 3.821
     - 3.315
     - 3.821
     - 3.315
   * - standard cells
     - 3.176
     - 2.280
     - 19.500
     - 18.858
     - 47.070
     - 47.015
   * - quarter / full
     -
     -
     - 41.4%
     - 40.1%
     -
     -

The clock tree at idle fell by 0.9 mW and in the quarter window by 0.7 mW,
but full load barely moved: the balance buffers under the gates run in the
full window, and the logic grew by 0.4 mW there. The third attempt leaves
quarter load 0.1 point over the limit (0.05 mW), short of the aim of 38%.
The row stays in ``signoff/pending``. The next levers are the port buffers'
clock (their gates stay open for the twelve idle ports) and the fixed
per-flit power downstream of the trees (combine stage 1.8 mW and banks
3.3 mW in both windows).

Sign-off run of the closure build
---------------------------------

``signoff run signoff/rdh.toml --record`` started in the clone after the
views, with the locked limits beside it, so ``lock`` was judged this time.
The checks that had reported when this record was written::

    PASS  lock         2 of 2 items passed
    FAIL  rebuilt      0 of 3 items passed
            fail views/rdh.lef: differs from build/rdh/views/rdh.lef
            fail views/rdh_SS.lib: 12292 entries differ from build/rdh/views/rdh_SS.lib: rdh/area (19985.061 against 20416.502), ...
    PASS  size, design, structure, bench, placement, coverage, crossings,
          equiv, rtl, mutants, grid, lvs, gatesim, macros, drc, parasitics,
          corners, power, ir
    FAIL  electrical   11 of 13 items passed
            fail slew/func/FF: 10 pins over; worst _15718_/A2 0.3263 ns (at most 0.32), _15725_/A2 0.3263 ns (at most 0.32)
            fail slew/shift/FF: 10 pins over; worst _15718_/A2 0.3263 ns (at most 0.32), _15725_/A2 0.3263 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.006467 ns (at least 0), g_bank[0].u_bank/update_release$_DFF_P_/QN to g_tree[2].u_tree.u_root/g_entry[0].u_gate_entry.u_icg/ENA; 1 of 42348 endpoints miss, by 0.006467 ns in all

Static IR drop read 0.81% on VDD and 0.72% on VSS (0.56% and 0.60% in
record 007). ``rebuilt`` fails because the committed views are those of
record 007's layout; they are renewed from a build that signs off. The setup
miss runs from bank 0's release register, through the logic that sets the
roots' ready, into the enable of a tree root's entry gate, a gate under one
of the new tree gates; how much of it the clock arrival at that gate costs
was not read from the path. The electrical miss is 6 ps
of slew at FF on ten inputs of one net.

Not done in this record
-----------------------

The sign-off run had not reached ``clocks``, ``routing``, ``sdc``,
``constrained``, ``exceptions``, ``goals`` and ``record`` when this record
was written, so its verdict, ``runs/signoff.csv`` of this build, the
hand-off views of this build and the release run are not recorded. The
flow's own report shows 15 clock pins over 60 ps at TT (75.0 ps), which the
``clocks`` check is expected to fail.

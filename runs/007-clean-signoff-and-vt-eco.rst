Clean-checkout sign-off of the renamed netlist, and a threshold-voltage ECO
==========================================================================

Record 006 ended with a clean-checkout ``make signoff`` whose netlist
readers stopped on clashing names, and with the fixes of commit 59a7338
built only on that run's layout. This record covers a test of the edits
stage ahead of the next clean run, the clean run itself (commit 972fb50),
its one miss, and the ECO that mends it.

Edits stage before the clean run
--------------------------------

The edits stage of 59a7338 had not run. Run on record 004's clock-tree
database at 4 threads, it stopped::

    Error: edits.tcl, 52 invalid character "]"
    in expression "...t] getMaster] getName]])"

A bracket was missing in the new test for a port whose single pin is not a
buffer's. With the bracket mended, a trial of ``buffer_ports_beside`` on
the same database found 2,519 such ports: 2,304 inputs reach one hold delay
cell (HB4xp67) and 170 outputs one inverter, and sign-off's port check
passed those in record 006. The test now counts buffers, delay cells and
inverters as a port's buffer, and the stage added 45 port buffers (the 43
multi-pin ports and the two reset inputs) and ran to its end (commit
972fb50).

Clean-checkout run of 972fb50
-----------------------------

``make signoff`` from a fresh clone of commit 972fb50, 8 threads, started
04:31: synthesis to placement 04:31 to 04:49, clock tree to 05:18, edits
to 05:27, route stage to 07:31 (detailed route 1 h 38 min, 40.1 GB peak),
ECO, finish and views to 07:41, then ``signoff run`` with the project's
own checks beside it. Stages up to the clock tree gave record 006's figures
to the digit (setup +1.8 ps, 3,069 clock and 428 balance buffers, clock
pin slew 43.8 ps at TT).

Edits (``edits_summary.rpt``)::

    constant nets: 3 split, 215 tie cells added
    port buffers: 45 added
    clock leaf nets with a pin over 50 ps at TT: 13; 13 split with a twin buffer

Route stage (``route_summary.rpt``)::

    global route after repair: setup +1.4 ps SS, hold +23.7 ps SS, +9.7 ps FF
    global route after repair: 0 slew, 0 capacitance violations;
      clock pins at TT: 18 over 60 ps, 38 over 50 ps, worst 70.4 ps
    detailed route violations 0
    antenna violations 0
    detailed route, extracted: setup -9.8 ps SS (total -169.1), hold
      +20.5 ps SS, +2.1 ps FF
    detailed route, extracted: 0 slew, 0 capacitance violations;
      clock pins at TT: 0 over 60 ps, 24 over 50 ps, worst 59.2 ps

The two added port buffers changed the global route (18 clock pins over
60 ps in its estimate against 38 in record 006), and extraction then read
every clock pin within 60 ps and hold met at FF, but setup 9.8 ps short at
SS. The ECO stage found the setup miss and, without ``ECO_REROUTE``, passed
the database on.

The sign-off run ended at 08:48 (4 h 17 min for the whole target) with::

    SIGNOFF FAIL rdh (not signed off): 25 passed; failed: slack, clocks;
      not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    FAIL  slack       35 of 37: setup/func/SS -0.009768 ns,
          g_bank[3].u_bank/read_tag[2]$_DFF_P_/QN to
          g_bank[3].u_bank/g_count_group[21].g_entry[0].count_value[2]$_SDFFE_PP0P_/D;
          34 of 42344 endpoints miss, by 0.1691 ns in all;
          pending/hold/*/FF: nothing fails under the pending row
    FAIL  clocks      16 of 17: pending/slew/*: nothing fails under the
          pending row
    PASS  size, structure, bench, design, crossings, coverage, equiv, rtl,
          mutants, lvs, gatesim (22 of 22), grid, drc (80 of 400 windows),
          macros, power (43.83 mW), placement, electrical (13 of 13),
          parasitics, corners, ir, exceptions, constrained, sdc, routing
          (6 of 6), goals

The two stale rows were the hold and clock slew misses of record 006,
which this build meets; they are removed from ``signoff/pending``.
Electrical passes: the reset inputs have their buffers, and no slew,
capacitance or port miss is left. The project's own checks beside it::

    xprop: PASS
    floorplan check: PASS (core 187.974 x 187.920 um, 46.0% at the floorplan)
    scan shift: PASS
    idle/full 6.7% (limit 15%), quarter/full 41.4% (limit 40%, over),
      gated flip-flops 99.8%, SLVT cells 12.2% of 113,278
    power check: FAIL quarter/full 41.4% > 40%

The build's figures from ``--record`` are in ``runs/signoff.csv``
(setup -0.009768 ns, hold +0.002064 ns, 43.832 mW, 686,770 um of wire).

Setup miss
----------

The worst path (route stage's report, SS) runs from bank 3's registered
read tag through two LVT placement buffers (BUFx5, BUFx8), an OA211x2 of
167 ps on the tag decode's load, ten more gates and an LVT BUFx10 into a
count register. Its launch clock arrives at 420.6 ps and its capture clock
at 342.8 ps: the count registers sit behind a clock gate whose branch is
78 ps shorter than the read-tag register's. Detailed routing took 11.2 ps
from the path's global route estimate (+1.4 ps), where record 006's build
gained 3.9 ps.

Threshold-voltage ECO
---------------------

The ECO stage (``flow/eco.tcl``, commit 9b766fd) now swaps, before its
check, the LVT combinational cells and buffers on the data part of each
failing setup path at SS for their SLVT twins. A cell is swapped only where
its twin has the same size and pin shapes (compared in the database), so
the routed wires stay and no reroute follows, and only where its output
keeps 10 ps of hold slack. Rounds repeat on the failing endpoints until
setup is met or nothing is left to swap.

On the clean run's routed database, in a scratch folder
(``eco_summary.rpt``)::

    setup missed at SS: threshold-voltage swaps on the failing paths
      round 1: 8 cells to SLVT, setup 6.8 ps SS, hold 20.5 ps SS, 2.1 ps FF
    cells swapped to SLVT in place: 8
    no limit missed: the routed database is written without a reroute

Sign-off after the ECO
----------------------

The clean run's folder was copied, commits 9b766fd (the ECO) and ceafa74
(the pending list without the two stale rows) were pulled into the copy,
and ``make signoff`` ran again there from 08:33. Its content stamps
rebuilt only the ECO stage, finish, GDS and views; the stages up to the
routed database are the clean run's. This is not a clean-checkout run of
those commits.

ECO and finish (``eco_summary.rpt``, ``final_summary.rpt``)::

    round 1: 8 cells to SLVT, setup 6.8 ps SS, hold 20.5 ps SS, 2.1 ps FF
    setup +6.8 ps SS, hold +20.5 ps SS, +2.1 ps FF
    slew violations 0, capacitance violations 0; clock pins over 60 ps at
      TT 0, worst 59.2 ps

The sign-off run (08:43 to 10:00) ended with::

    SIGNOFF PASS rdh: 27 passed; not applicable: lock, frozen, antenna,
      rebuilt, levels, faults, record
    setup/func/SS  +0.006752 ns, g_bank[3].u_bank/read_forward_any to
                   g_bank[3].u_bank/update_sum[127]
    hold/func/FF   +0.002064 ns, g_bank[0].u_bank/input_tag[4] to
                   g_bank[0].u_bank/u_sram_high/u_macro/raddr_in[2]
    hold/func/SS   +0.020482 ns
    clocks slew/func/TT 59.175 ps (at most 60); 0 of 20698 pins over
    ir drop/VDD 0.56457 %, drop/VSS 0.59571 % (at most 2)
    power total 43.83 mW on the run test=workload, mode func, corner TT

``lock`` found no locked limits to compare from that folder (as in the
clean run), so that comparison was not made in either run; ``rebuilt`` had
no committed view yet. The project's own checks beside it::

    xprop: PASS; floorplan check: PASS; scan shift: PASS
    idle 3.176, quarter 19.500, spread quarter 28.350, full 47.070 mW
    idle/full 6.7% (ok), quarter/full 41.4% (limit 40%, over)
    gated flip-flops 99.8% (20,650 of 20,698), SLVT cells 12.2%
      (13,862 of 113,278)
    power check: FAIL quarter/full 41.4% > 40%

So ``make signoff`` fails on the project's power check, which stands in
``signoff/pending`` as ``power_quarter_full``: sign-off's own checks pass
on this layout, but the requirement on quarter-load power (R9) is missed,
and the design is not signed off. ``runs/signoff.csv`` holds this run's
``--record`` figures (setup +0.006752 ns; the clean run's differed only in
setup, -0.009768 ns, and power, 43.8323 mW).

The views of this build (LEF, Liberty at SS and FF) are committed under
``views/`` with ``[[rebuilt]]`` entries. With commit 9c69a15 pulled into the
same folder, ``make views`` ran again (its script now also writes the clock
insertion delays) and ``signoff run --only rebuilt`` passed 3 of 3: the new
build's LEF and Liberty equal the committed ones. The insertion delays it
wrote (clk: 372.7 ps mean at SS, 228.2 ps at FF; cfg_clk: 124.2 and
73.9 ps) are those of the integration notes.

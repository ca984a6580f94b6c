Release 1.2 build
=================

Three repairs on the release 1.1 design, laid out once: the ECO's hold search
takes its bound in the timer's unit, the shift constraints clock the flip-flops
behind the clock gates, and the spread throughput where banks release together
is listed as a miss. The RTL is unchanged.

Build
-----

``make signoff`` of a fresh clone of commit d200ed7 in a folder beside the
locked limits, 8 threads, from 19:32. Stage times: synthesis to 19:35,
floorplan 19:35, global placement 19:46, placement 19:47, clock tree 20:06,
edits 20:28, route 23:14 (global route and repair to 21:11, detailed route
and extraction after it, 0 violations), ECO 23:21, finish and GDS 23:26,
views 23:30, sign-off run and own checks to 00:41; the sign-off run and the project's own checks ran after that.

No input of synthesis, floorplan, placement, clock tree, edits or route
changed since the release 1.1 build (runs/014), and those stages repeat it:
598 hold buffers at the clock-tree stage, global route without overflow, and
setup +3.1 ps at SS after the route stage's repair on global route, as in
runs/014. Detailed routing did not repeat runs/014 exactly: the extracted database read
setup -13.6 ps at SS and hold +4.5 ps at FF before the ECO, against -18.1
and +4.4 ps there.

ECO hold search
---------------

``swap_vt_on_hold_paths`` passed its bound to ``find_timing_paths
-slack_max`` in seconds (6e-12), where the command takes the timer's user
unit, the picosecond with the kit's Liberty. It therefore returned only paths
that already failed, and in runs/010 and runs/014 it returned none. Commit
2c13d87 passes 6.0; the other bounds of the flow were read again (the setup
swaps pass 0, the leakage recovery converts its floor to picoseconds, and the
repair commands take margins in picoseconds).

The ECO of this build (``eco_summary.rpt``), on the route stage's extracted
parasitics: hold at FF before the ECO +4.5 ps, under the 6 ps kept for the
top's flat timing, so the hold swaps ran. Round 1 returned one path under
6.0 ps, the only endpoint under the bound: the scan link from tree 3's node
register ``g_pair[1].u_node/g_entry[1].data_q[58]`` to bank 2's queue slot 2
(``slot_data[34]``, scan input), whose capture clock arrives 48 ps after the
launch clock at FF. The link is a wire from the register's QN to the scan
input, with no cell on its data part, so no cell was swapped (0 before and
after); hold at FF stayed +4.5 ps. The setup swaps (17 cells to
SLVT, setup -13.6 to +15.9 ps) and the leakage recovery (11,940 cells kept at
LVT, setup +10.5 ps) followed, and hold at FF read +4.3 ps after them. A hold
buffer on that link needs the ECO's reroute (``ECO_REROUTE=1``, about 2 h),
which was not run. Fill and the final extraction read setup +5.5 ps at SS and
hold +5.3 ps at FF and +20.9 ps at SS (``final_summary.rpt``).

Shift constraints
-----------------

The shift constraints held ``scan_en`` at 1 by case analysis on the port. The
port drives the SE pin of every clock gate, and the timer passes no clock
through a gate whose SE is held at 1, so only the flip-flops on the ungated
trunk were clocked in shift. Commit 2c13d87 holds the scan flip-flops' SE
pins at 1 and times ``scan_en`` as a port of ``clk`` with the other shift
inputs (40% of the 10 ns period each way), so that the gates' SE pins stay
free; the flow's CI check no longer frees ``scan_en`` for itself.

``scripts/shift_timing.tcl`` (one corner a session) on this build's final
database and SPEF, with the shift constraints of commit 579acaf (before) and
of this build (after):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Final database
     - Shift, before (579acaf)
     - Shift, after (this build)
     - Func
   * - endpoints
     - 43,093
     - 44,318
     - 43,093
   * - endpoints with a setup check
     - 279
     - 42,867
     - 42,551
   * - endpoints with a hold check
     - 276
     - 42,856
     - 42,544
   * - worst setup at SS
     - +5,576.41 ps
     - +5,260.50 ps
     - +5.53 ps (1 ns period)
   * - worst hold at SS
     - -12.61 ps
     - +20.89 ps
     - +20.89 ps
   * - worst hold at FF
     - -14.79 ps
     - +5.29 ps
     - +5.29 ps

Shift after the change has 1,225 endpoints more than func, where ``scan_en``
is a constant, and 316 more with a setup check, as many as the clock gates,
whose SE pins it reaches; these were not listed one by one. The
worst hold after the change is the functional mode's worst path, the scan link
into bank 2's queue slot 2 above. Before the change, the worst hold in shift
(-14.79 ps at FF) was on the first register of chain 15
(``u_cfg_reset.rst``, from ``scan_in[15]``): the port's budget counts from the
mean clock arrival, which the file as it stood took over the few registers
that were clocked; sign-off's shift mode had passed on the same file in
runs/014.

At the clock-tree stage (parasitics estimated from placement) the same script
read 279 and 42,867 endpoints with a setup check before and after, and the
worst shift hold at FF after the change (-9.13 ps, a scan link into bank 0's
count group 14) equalled the functional mode's on the same database, since
shift and func share the clock tree and the hold uncertainty; the route stage
repairs these links in func.

``signoff run --early`` on the placed database: sdc 21 of 21, constrained 19
of 19 and exceptions 3 of 3 passed with either file; timed endpoints 85,102
and excepted endpoints 228 before, 85,418 and 236 after.

Spread throughput with the banks releasing together
---------------------------------------------------

Bench (``signoff run --only bench,goals`` on the RTL of commit 2c13d87):
``spread_aligned_flits_per_cycle`` 3.65 against the new goal of at least 4,
``spread_flits_per_cycle`` 4.00 with the trees out of phase. The goal stands
in ``signoff/pending`` with its figure and cause.

A bench run on a copy of the RTL with eight result-queue slots a bank in
place of four (not committed) gave 4.00 in phase, and failed the bench's
directed run: a port alone then held 19 flits with the result port stalled,
where the bench requires 15 (skid buffer 2, tree nodes 6, combine stage 2,
bank 4, result register 1). With the trees in phase a bank releases four sums
within four cycles while the result port takes one a cycle from the four
banks, so a bank must keep three results queued and still reserve slots for
the flits in its input and read registers, whose release it cannot know
before the count is read: five results or more where the bench fixes four.

Sign-off
--------

The ``signoff run --record`` inside ``make signoff`` (23:30 to 00:41):

::

    PASS  lock 3/3, size 2/2, design 14/14, structure 7/7, bench 15/15, coverage 3/3,
          crossings 7/7, equiv 6/6, mutants 2/2, rtl 6/6, gatesim 22/22, placement 4/4,
          grid 7/7, drc 3/3, lvs 7/7, macros 7/7, power 4/4, parasitics 3/3,
          electrical 13/13, slack 36/36, corners 11/11, ir 2/2, exceptions 3/3,
          clocks 16/16, constrained 19/19, sdc 21/21, routing 6/6
    FAIL  rebuilt      0 of 3 items passed
            fail views/rdh.lef: differs from build/rdh/views/rdh.lef
            fail views/rdh_SS.lib: 54 entries differ from build/rdh/views/rdh_SS.lib: ...
            fail views/rdh_FF.lib: 32 entries differ from build/rdh/views/rdh_FF.lib: ...
    FAIL  goals        5 of 7 items passed
            fail bench_spread_aligned_flits_per_cycle: 3.65 (at least 4)
            fail pending/bench_spread_aligned_flits_per_cycle/min: nothing fails under the
                 pending row rdh:goals:bench_spread_aligned_flits_per_cycle/min: remove the row
    SIGNOFF FAIL rdh (not signed off): 27 passed; failed: rebuilt, goals; not applicable:
      frozen, antenna, levels, faults, record

(the PASS lines are gathered here; each is one line in the run's output).
``rebuilt`` compared release 1.1's views in ``views/`` with this build's,
which were committed after it (9c1cb19). The pending row was keyed with the
bound's name, so it covered nothing; it now carries the goal's item name
(285ec40). Figures: setup +5.534 ps at SS (func; shift +5.261 ns), hold
+5.288 ps at FF and +20.89 ps at SS in both modes, ``power_mw`` 40.48 mW,
IR drop 0.58%, clock-pin slew 44.59 ps at TT, mean clock arrival 345.2 ps
at SS, skew 192.9 ps, die 36,966.6 um2, 108,415 placed cells, cell area
16,882.6 um2, wire length 773,234 um, timed endpoints 85,418 and excepted
endpoints 236 (85,102 and 228 in runs/014). The feed points that ``make
signoff`` writes came out unchanged.

The project's own checks in the same target passed: xprop, floorplan and
scan, scan shift (16 of 16 chains), and the power windows: full 42.037 mW,
quarter 16.336 mW (38.9%), spread quarter 24.726 mW, idle 1.359 mW (3.2%),
SLVT 3.4% (3,697 of 108,415), gated flip-flops 99.8% (runs/014: 42.038,
16.337, 24.727, 1.359 mW, 3,700 SLVT cells).

DRC with seeds 21 to 24 (``signoff run --only drc --seed S -j 2``, each
with its own ``--out``, beside the ``--release`` run): all pass, and with the
run's own draw they covered 247 distinct windows of 400
(``scripts/drc_windows.py``), the same windows as in runs/014.

``signoff run --release`` at commit 285ec40 (views and record of this build
committed, no build input changed), on the same build, 00:44 to 02:13:

::

    PASS  lock 3/3, rebuilt 3/3, and the 27 checks that passed above, record 29/29
    FAIL  goals        5 of 6 items passed
            fail bench_spread_aligned_flits_per_cycle: 3.65 (at least 4) [open: ...]
    SIGNOFF FAIL rdh (not signed off): 29 passed; failed: goals; not applicable:
      frozen, antenna, levels, faults

The only failure is the goal on the pending list; a release run allows
nothing open, so release 1.2 is not signed off while the in-phase spread
throughput misses four.

Clock balance on global route
=============================

The trial build of the sized clock tree (runs/012) missed two figures that
release 1.1 keeps: setup at SS before the ECO (-9.5 ps extracted against at
least +10 ps) and hold at FF (+3.0 ps against at least +6 ps), both from
gated branches that were balanced within a few ps on the clock-tree stage's
estimate and spread by over 40 ps after routing. This record follows that
spread to its cause. Every figure here is at global route: no trial of this
record was routed in detail.

All trials start from the closure build's placement (the trial build's clone
of d29e318, ``place.odb``) and run the stages one after the other at 8 threads
from a copy of the working tree. Branch means are the mean clock arrival at
SS of the registers below each of the 292 gates of ``clk`` that clock
registers, macros left out, on a global route of the stage's database with
the route stage's layers and adjustments (no pin access), with the
constraints' derates.

Trial 1: trim in the edits stage
--------------------------------

After the edits stage's leaf splits, each gated branch outside 10 ps of its
clock's median was trimmed on the global route: BUFx2 below an early gate, and
for a late one the removal of a balance buffer or its gate moved one trunk
buffer higher. On the trial build's clock-tree database the first trim found
122 branches outside (63 BUFx2 added, 3 balance buffers removed, 64 gates
moved up), and the next global route read one clock pin at 410.3 ps at TT and
54 over 60 ps. After four more rounds of leaf splits the branch means spread
from 414.5 ps (10%) over 450.0 (median) to 494.9 ps (90%), against 428.2,
441.8 and 461.9 ps before the trim. The trim was dropped and the stage was
stopped before the route.

Trial 2: balance on global route, hold left to the route stage
---------------------------------------------------------------

The clock-tree stage's balance reads global route parasitics: a global route
of the tree as it stands before the balance and after each round, buffers
inserted in the database (the resizer's insertion refused to run on global
route parasitics after the stage's gate moves, ``[ERROR EST-0104]
inconsistent parasitics state``), the target at the 95th percentile of the
gated branches instead of the latest one, 20 ps a buffer. Its setup repair
stays on the placement estimate, for the same reason, and hold repair was
left to the route stage.

- Balance: 757 buffers in two rounds (895 in the trial build), 684 of them
  below their gate. Branch means at the end of the stage: 10% 420.9, median
  430.6, 90% 440.7 ps (target 430.1 ps, max 451.5 ps).
- The edits stage gave 2,334 port buffers (44 before): without the stage's
  hold repair, every PE input reached a register directly.
- The route stage found 8,526 hold endpoints on the global route (worst
  -130.3 ps at SS) and its hold repair took 1 h 10 min on one thread,
  inserting 2,521 hold buffers. After repair: setup -2.0 ps at SS (+15.4 ps
  after the setup repair, before the hold repair), hold +26.5 ps SS and
  +13.1 ps FF.
- Power on that database with the placement estimate (``power_windows.py``
  on ``5_1_grt.odb``): full 41.95 mW, quarter 16.14 mW (38.5%), idle 1.31
  mW, 110,354 cells; the port buffers take 1.23 mW at full load.
- Branch means: after the clock-tree stage 10% 422.6, median 430.7, 90%
  440.8 ps; after the edits stage 406.5, 434.5 and 453.9 ps; after the route
  stage 406.8, 434.8 and 453.0 ps. The edits stage undid the balance.

Trial 3: as trial 2, hold repair kept in the clock-tree stage
--------------------------------------------------------------

The clock-tree stage repairs hold again on its placement estimate (598 hold
buffers for 6,133 endpoints; 939 in the trial build), so the PE inputs keep
their delay cells and the edits stage adds 44 port buffers. Branch means
after the clock-tree stage 10% 422.5, median 431.4, 90% 441.4 ps; after the
edits stage 406.4, 434.5 and 453.7 ps, the same spread as trial 2; after the
route stage 406.7, 434.4 and 452.8 ps.

The route stage (41 min) found 2,882 hold endpoints on its global route and
inserted 2,088 hold buffers. After its repair, setup at SS is +8.8 ps and
hold +28.5 ps at SS and +15.0 ps at FF, against -2.8, +28.4 and +14.1 ps in
the trial build of runs/012. Power on ``5_1_grt.odb`` with the placement
estimate: full 41.07 mW, quarter 15.96 mW (38.9%), idle 1.30 mW, 108,863
cells; the trial build's ``5_1_grt.odb`` reads 41.11, 15.98 (38.9%) and 1.29
mW on the same estimate, 108,927 cells (routed with its SPEF it read 42.18,
16.42 and 1.38 mW).

Cause: the edits stage splits trunk nets
----------------------------------------

The leaf split of the edits stage (``split_clock_leaves``) takes every clock
net with a clock pin over 45 ps at TT. Trunk nets carry a few clock pins as
well: the synchronizers' flip-flops, which the balance leaves on the trunk,
and the tree gates moved up it. The split of such a net made a twin of a
trunk buffer and moved the buffer itself to its remaining sinks, which moves
whole subtrees. Traced on trial 3's databases, the path to
``g_port[4].u_buffer.u_gate_head`` (142 registers) ran through
``clkbuf_3_1__f_clk`` after the clock-tree stage and through the BUFx12 twin
``eco_clock_twin_19_`` after the edits, and its gate's clock came 29 ps
earlier; ``clkbuf_2_0_0_clk`` and ``clkbuf_2_2_0_clk`` had moved 4 and 9 um.
Bank 0's count groups came 25 ps later and port 4's branches 29 ps earlier.
Trunk nets were split in earlier builds too: 4 of the 37 twins of the trial
build of runs/012 and 2 of the 36 of the closure build drive other clock
buffers (counted on their edits databases).

Trial 4: a buffer for a slow pin of a trunk net
-----------------------------------------------

A slow clock pin on a trunk net (one that drives other clock buffers) gets a
BUFx4f of its own beside it, which delays that pin alone; leaf nets are split
as before. The edits and route stages ran from trial 3's clock-tree database.

The edits stage gave 5 such pins a buffer (the bank 3 input gate, one
synchronizer flip-flop and the gates ahead of merge trees 0, 1 and 2). The
leaves were split as before, and the route stage found 2,965 hold endpoints
and inserted 2,699 hold buffers.

- Branch means after the edits stage: 10% 421.9, median 431.6, 90% 448.9 ps,
  max 468.9 ps; after the route stage 421.7, 431.9, 448.9 and 469.3 ps. The
  early side holds the clock-tree stage's balance. The late side does not:
  the merge trees 0 and 1 came 23 ps late as a whole, behind the buffers on
  their gates' clock pins.
- Route stage, global route after repair: setup +13.8 ps at SS, hold +25.7
  ps at SS and +10.8 ps at FF.
- The route stage's global route read 11 clock pins over 60 ps at TT (worst
  90.3 ps), all on one leaf net of bank 1's queue slot 2 driven by a BUFx12,
  where the edits stage's last global route had read no pin over 45 ps (worst
  43.7 ps). A global route of the edits database in a new session reads the
  same 11 pins at 84.9 to 90.3 ps; why the edits session read them lower was
  not found.
- Power on ``5_1_grt.odb`` with the placement estimate: full 41.09 mW,
  quarter 15.95 mW (38.8%), idle 1.29 mW, 108,907 cells.

Trial 5: trunk buffers stepped up first
---------------------------------------

A trunk net's driver under BUFx12 steps up a size (BUFx4f, BUFx6f, BUFx8,
BUFx12) instead, and only the slow pins of a BUFx12's trunk net get a buffer
each. From the same clock-tree database, the edits stage stepped up 2 trunk
buffers and buffered 2 pins (the bank 3 input gate and the synchronizer
flip-flop), in six rounds.

- Branch means after the edits stage: 10% 413.1, median 425.8, 90% 439.9 ps,
  max 453.2 ps (26.8 ps from 10% to 90%, against 47.3 ps in trial 3 and 27.0
  ps in trial 4; 33.1 ps in the trial build of runs/012 after its route
  stage).
- A global route of the edits database in a new session reads no clock pin
  over 50 ps at TT.

- Route stage (41 min): 2,272 hold endpoints on its global route, 1,011 hold
  buffers inserted (2,699 in trial 4). Its setup repair reached +15.9 ps at
  SS; after the hold repair and legalization, setup at SS is +3.1 ps, hold
  +29.7 ps at SS and +13.5 ps at FF. The global route reads no clock pin over
  60 ps at TT (worst 56.0 ps, 7 over 50 ps). The 12.8 ps of setup that the
  hold repair took were not traced.
- Branch means after the route stage: 10% 413.5, median 426.4, 90% 440.8 ps,
  max 458.6 ps.
- Power on ``5_1_grt.odb`` with the placement estimate: full 40.97 mW,
  quarter 15.91 mW (38.8%), idle 1.29 mW, 108,415 cells.

Summary
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure, global route
     - runs/012 trial build
     - trial 3
     - trial 4
     - trial 5
   * - branch means 10% to 90%, after edits (ps)
     - -
     - 406.4 to 453.7
     - 421.9 to 448.9
     - 413.1 to 439.9
   * - branch means 10% to 90%, after route stage (ps)
     - 429.1 to 462.2
     - 406.7 to 452.8
     - 421.7 to 448.9
     - 413.5 to 440.8
   * - setup SS after repair (ps)
     - -2.8
     - +8.8
     - +13.8
     - +3.1
   * - hold FF after repair (ps)
     - +14.1
     - +15.0
     - +10.8
     - +13.5
   * - full / quarter / idle, estimate (mW)
     - 41.11 / 15.98 / 1.29
     - 41.07 / 15.96 / 1.30
     - 41.09 / 15.95 / 1.29
     - 40.97 / 15.91 / 1.29

None of these trials was routed in detail, so none gives the extracted
setup and hold that release 1.1 is judged on. Trial 5 keeps the balance
through the route stage and needs the fewest hold buffers, but its setup at
global route (+3.1 ps) is below trial 4's (+13.8 ps), and it is the flow of
the commit that records it. The global route of runs/012
read setup 6.7 ps better than extraction before the ECO and FF hold 11.1 ps
better. The quarter to full ratio does not move with the balance (38.8 to
38.9% on the estimate in every trial): the balance changes how the clock
is spread, not how much of it runs in the quarter window.

Where trial 5's setup went at the route stage
---------------------------------------------

Trial 5's route stage read setup at SS of +15.9 ps after its setup repair and
+3.1 ps after the hold repair, legalization and incremental global route. A
replay of that stage on trial 5's edits database (same source, 4 threads,
stopped after the incremental global route) repeats the repair tables of the
stage exactly and reads, in the same session:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Endpoint (setup at SS, ps)
     - after setup repair
     - after hold repair
     - after legalization and incremental global route
   * - bank 1 count group 8, entry 1, ``count_value[2]``
     - +18.3
     - +18.7
     - +19.0
   * - bank 1 ``update_sum[96]``
     - +20.7
     - +20.7
     - +18.5
   * - bank 1 count group 7, entry 2, ``count_value[4]``
     - +16.5
     - +16.9
     - +17.2
   * - bank 2 count group 20, entry 2, ``count_value[4]``
     - -
     - +18.0
     - +3.1 (the stage's worst)

None of the 31 endpoints under 15 ps on a fresh global route of trial 5's
route database has a hold buffer on its path, and the hold repair moved the
watched endpoints by under 0.5 ps. The loss comes with the incremental
global route: bank 2's count path lost 14.9 ps there. A fresh global route
of the same database in a new session reads that endpoint at +16.6 ps and
bank 1's count group 8 at +4.5 ps (the worst), so each of these paths moves
by about 15 ps with the router's choice for the same placement. Their
common part is the banks' tag decode: bank 1's ``read_tag[2]`` drives a
BUFx10 placement buffer with 51 loads, whose wire to a BUFx3 with 27 loads
reads 49.5 ps and a slew of 153 ps at SS, and a BUFx5 with 53 loads on the
same path reads 59.7 ps of wire. The launching register sits in the bank's
read branch (mean 433.7 ps) and the count groups' branches lie 5 to 25 ps
earlier (407 to 445 ps over the 128 count groups), which the balance leaves
within its 10 ps dead band and 20 ps step. The hold repair is therefore not
the cause; the next step is the repair of those long decode nets (a shorter
wire limit for their buffering), so that the route cannot move them by 15
ps. The figures are at global route only; the release build's extracted
figures are in its own record.

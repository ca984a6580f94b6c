Exact release prediction and release 1.3 build
==============================================

The release prediction of commits 261914c and 1dea2a4 (runs/017) brought the
in-phase spread traffic to four flits per cycle, but held other traffic that
the spread guarantee covers below four. Commit 3755509 makes the prediction
exact in those cases, and its fresh-clone build is release 1.3.

Cause
-----

Traffic at node depth 2 with ``res_ready`` high: on each tree, the lead port
alternates a reduction of S flits of one tag with one of 4 flits, and the
other three ports each send one reduction of 4 flits as the long one ends, so
every bank meets four releases at once, all four banks together, and the lead
port then sends a stream of one tag alone. On the RTL of commit 1dea2a4 the
hub took 3.427, 3.667 and 3.860 flits per cycle at S = 8, 6 and 12, and 4.00
and more at S = 4, 16 and 31.

A flit was predicted to release whenever a flit of the same entry sat in the
bank's input or read register or in a combine-2 lane, and whenever it was not
the lowest entering lane of its bank. Consecutive flits of one stream reach
the bank one a cycle, so each stream flit after the first had its
predecessor ahead of it, was predicted to release, and with four releases
held was refused until a result left. The combine stage then stopped all
four lanes.

Fix
---

Each lane flit now carries the remaining count that it will leave, beside
its prediction, and the input register carries it on. The count that a new
prediction starts from is the newest flit ahead with the same entry (head
lane, input register, read register, where the update rule gives it in the
same cycle), and the count store only when there is none. The crossbar gives each bank its head lane and second
lane in round-robin order from flip-flops, and a bank with four releases
held takes its head flit when that flit is predicted not to release. While
two lane flits or more wait for one bank no advance can occur, so the bank's
count read serves its second lane in that cycle. A prediction forwarded from
an inexact one, or made for a flit that the pointer does not take first,
stays a release. A new assertion checks that every exact prediction equals
the outcome at the read register; it fired on a copy of the first version's
RTL (below) that ignores the count of the head lane (``random``, seed 1).

The first version computed the update rule once per count source and
synthesized to 105,967 cells and 17,027 um2, which put the frozen core at
48.3% and stopped the floorplan stage (its bound is 44 to 48%). Selecting
the count before the rule and finding the head and second lane on the
rotated valid bits in the crossbar brought it to 103,784 cells and
16,783 um2 (47.6% at the floorplan; commit 1dea2a4: 102,589 cells,
16,693 um2, 47.4%).

The build of that commit (3755509, fresh clone, 8 threads, from 15:28) gave
-17.09 ps and TNS -256.6 ps at placement (commit 1dea2a4: +14.79 ps). The
worst path ran from a combine-2 valid bit through the crossbar's round robin
(the second lane, 254.7 ps), the choice of the read address and its buffer
tree into the 128-to-1 count read and the prediction, to a ``lane_after``
flip-flop (958.7 ps of arrival against 941.6 ps required). The build was
stopped in the clock-tree stage. Commit 255f304 registers each bank's head
and second lane one cycle early: the lanes that will wait after the cycle
(the entering lanes at an advance, else the waiting lanes less the granted
one) are rotated to the next pointer, and the grant and the banks use the
registered order. An assertion compares it with the order of the waiting
lanes in every cycle; it fired on a copy whose waiting lanes ignore the
grant. The bench, stream and spread rates are unchanged.

That commit synthesized to 105,729 cells and 16,996 um2, 48.2% of the frozen
core, and the floorplan stage stopped. Of the 213 um2 over commit 3755509,
31 were the crossbar and 144 the merge-tree nodes, whose RTL did not change;
the synthesis of unchanged modules moves by that much from one netlist to
the next. Commit 31d1f07 takes the read register's count from the update
rule of the same cycle (``count_next``), which is always exact, in place of
a carried copy, and drops 24 flip-flops: 104,697 cells, 20,898 flip-flops,
325 clock gates, 16,858 um2 (synthesis in a scratch clone at 4 threads).
Two variants were synthesized side by side, this one and one that also
left the head lane unregistered (16,852 um2); the first was kept, since its
grant starts from flip-flops as well.

Function
--------

New extra bench ``tests/rdh_stream_tb.sv`` runs the traffic above and fails
below four flits per cycle, on a missing, unexpected or wrong result, or on
its watchdog. Its rates, 6,000 cycles after 1,000 of warm-up:

.. list-table::
   :header-rows: 1

   * - S
     - commit 1dea2a4
     - commit 3755509
   * - 4
     - 4.000
     - 4.000
   * - 6
     - 3.667 (fails)
     - 4.400
   * - 8
     - 3.427 (fails)
     - 4.565
   * - 12
     - 3.860 (fails)
     - 4.480
   * - 16
     - 4.004
     - 4.414
   * - 31
     - 4.177
     - 4.275

The sign-off configuration runs it at S = 8, 6 and 12. On commits 3755509
and 31d1f07 (``signoff run --only lock,design,bench,coverage,mutants -j 4``
and ``-j 3``): bench 15 of
15 items (stalled fill 15, latency 9 cycles, spread 4.00 in phase and
staggered, random spread 1.66), coverage 100% of lines and branches, mutants
100% of all and 95.0% of control mutants by the main bench alone, with the
tree-node survivor listed in the README. The spread bench gave 4.000 at
totals of 4, 8, 16 and 31 (Verilator runs of ``tests/rdh_spread_tb.sv``).

Build
-----

``make signoff`` in a fresh clone of commit 31d1f07 beside the locked limits,
8 threads, from 16:29.

Stage figures of the flow's reports (setup and hold at SS and FF):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - stage
     - this build
     - release 1.2 build (runs/015)
   * - placement, worst setup / total
     - +1.81 / 0 ps
     - +6.25 / 0 ps
   * - clock tree, setup SS worst / total
     - -81.4 / -7,316.0 ps
     - -72.1 / -8,831 ps
   * - clock tree, hold FF worst
     - -29.4 ps
     - -17.6 ps
   * - global route before repair, setup SS worst / total
     - -68.5 / -7,210.4 ps
     - -99.9 / -15,673 ps
   * - global route after repair, setup SS worst / total
     - -5.3 / -20.2 ps
     - +3.1 / 0 ps
   * - global route after repair, hold SS / FF
     - +20.6 / +6.7 ps
     - +29.7 / +13.5 ps
   * - detailed route, extracted, setup SS worst / total
     - -13.4 / -58.7 ps
     - -13.6 ps
   * - detailed route, extracted, hold SS / FF
     - +20.1 / +4.9 ps
     - +20.9 / +4.5 ps
   * - after the ECO's swaps and leakage recovery, setup SS worst / total
     - -1.5 / -2.3 ps
     - +10.5 ps

At placement the worst path runs from a combine-1 tag register through the
choice of the lowest lane, the 128-to-1 count read and the update rule to a
``lane_after`` flip-flop of bank 0; it meets the clock by 1.8 ps. The placed
design has 101,340 standard cells and 11,236 SLVT cells (11.1%). The global
route has no overflow.

Detailed routing (18:25 to 20:51) ended with no router violation and no
antenna violation. The ECO (``eco_summary.rpt``, on the route stage's
parasitics) found one path under 6 ps of hold at FF, into a scan input of
bank 3's ``input_after`` register, with no cell left to swap. For setup it
swapped 27 cells to SLVT (-13.4 to -1.5 ps); the swap of bank 3's
``read_tag[2]`` register at the path's start was undone, and no cell was left
to swap. The leakage recovery then moved 10,142 SLVT cells to LVT and kept
861 at SLVT, and setup stayed at -1.5 ps (total -2.3 ps). The reroute that
could repair the rest (``make eco ECO_REROUTE=1``, about two hours) was not
run. The failing path starts at bank 3's read register tag; its end was
not read in this session. A likely cause is commit 31d1f07, which forwards
the read register's count from the update rule into the prediction, so that
the 128-to-1 count read of the read register and the update rule now lie
ahead of the prediction flip-flops as well. The final
database, GDS and views were written at 21:11, and the views are committed.

Sign-off
--------

The ``signoff run --record`` inside that ``make signoff`` started at 21:13,
with the build's LEF and Liberty views copied into the checkout as they were
written (the same files are committed). When this record was written it had
printed:

::

    PASS  lock, rebuilt 3/3, size 2/2, design 14/14, bench 15/15, structure 7/7,
          placement 4/4, crossings 7/7, coverage 3/3, equiv 6/6, mutants 2/2,
          rtl 6/6, grid 7/7, lvs 7/7, gatesim 22/22, macros 7/7, drc 3/3,
          power 4/4, parasitics 3/3, electrical 13/13, corners 11/11, ir 2/2
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.003298 ns (at least 0),
                 g_tree[3].u_tree.g_pair[0].u_node/g_entry[0].weight_q[0]$_DFF_P_/QN to
                 g_tree[3].u_tree.g_pair[0].u_node/g_entry[0].u_gate_entry.u_icg/ENA;
                 8 of 42761 endpoints miss, by 0.01369 ns in all
    N/A   frozen, antenna

(the PASS lines are gathered here; each is one line in the run's output).
The routing, clocks, sdc, constrained and exceptions checks had not ended,
and the run did not reach its verdict or its record in this session. The
power script, the project's other own checks and ``signoff run --release``
were not read or not run. The worst sign-off paths run from a merge-tree
node's entry ``weight_q`` register to the enable of that entry's clock gate
(trees 0 and 3), the case listed as open since runs/009; the flow's ECO,
whose timer reads the route stage's parasitics, saw its worst path at bank
3's read register instead.

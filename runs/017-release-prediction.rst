Release prediction in the banks
===============================

Spread traffic with the four trees in phase missed the requirement of four
flits per cycle: 3.65 at totals of 16 (runs/015) and 2.92 at totals of 4
(runs/016). This record gives the attempts on it, each judged by bench runs
and, for the designs kept, by synthesis, placement and builds: commit
261914c (release prediction) and commit 1dea2a4 (credit from flip-flops).

Cause
-----

The four ports of a tree end their reductions within four cycles, so each
bank releases four sums at once and, with the trees in phase, all four banks
together. The result port takes one sum a cycle in turn from the banks, so a
bank keeps up to three results queued for several cycles. The credit rule
kept a queue slot for every flit in the bank's input and read registers, so
that bank refused flits while its queue drained, and the combine stage then
stopped all four lanes. The flits refused were almost all flits that release
nothing. runs/015 concluded that a bank cannot know which flits release before
their count is read; the attempts below read it earlier.

Attempts
--------

Each attempt is an RTL change in a scratch clone of b430ee4 with the bench
unchanged (``signoff run --only bench``); only the last is committed. The
bench's stalled-fill check requires that a port alone holds 15 flits with the
result port stalled (skid buffer 2, tree nodes 6, combine stage 2, bank 4,
result register 1).

.. list-table::
   :header-rows: 1
   :widths: 46 16 14 24

   * - change
     - in phase, totals of 16 (flits per cycle)
     - stalled fill (flits)
     - outcome
   * - none (commit b430ee4)
     - 3.65
     - 15
     - goal missed
   * - five, six, seven queue entries a bank
     - 3.82, 3.94, 4.00
     - 16, 17, 18
     - bench fails
   * - the release of each flit in the input and read registers computed
       from the counts (simulation only), a slot still kept for the flit
       being taken
     - 3.82
     - 15
     - goal missed
   * - as above, and a flit is also taken with all slots kept when no lane
       flit for the bank releases (simulation only, the count read in the
       same cycle as the grant)
     - 4.00
     - 15
     - all items pass; shows that the reserved slots alone cost the rate
   * - a registered prediction at each combine advance, one count read for
       each lane in each bank (16 reads)
     - 4.00
     - 15
     - all items pass; 118,379 cells in synthesis against 98,869
   * - one count read per bank, for the lowest lane that enters with a tag of
       the bank, chosen by the combine-2 valid bits; the other lanes of the
       bank predicted to release
     - 4.00
     - 15
     - all items pass; 102,996 cells; placement slack -123.96 ps
   * - as above, the lane chosen among the combine-1 flits (commit 261914c)
     - 4.00
     - 15
     - all items pass; 103,607 cells; placement slack +2.96 ps

The placement of the second-to-last design failed on one path: the combine-1
weight registers, the merge compares, the choice of lane, the 128-to-1 count
read and the compare into the prediction flip-flop (1,064.7 ps of arrival
against 940.7 ps required). A merge only folds a higher lane into a lower one
with the same tag, so the lowest combine-1 flit of a bank always enters the
lanes; choosing it there starts the count read from flip-flops. The worst
path at placement is then the bank's ready into the tree roots, as before
(+2.96 ps against +6.25 ps in runs/015). The message of commit 261914c gives
the cell count of that earlier design (102,996); the committed design
synthesizes to 103,607 cells, 20,722 flip-flops and 320 clock gates
(``scripts/synth_counts.py``), against 98,869, 20,698 and 316.

Function
--------

On the RTL of commit 261914c (scratch clones, ``signoff run --only
design,bench,coverage,mutants -j 4``): bench 15 of 15 items, coverage 100% of
lines and branches, mutants 96.7% of all and 95.0% of control mutants by the
main bench alone, with the tree-node survivor listed in the README. With the
bench's traffic default ``spread_total`` set to 4, 8, 16 and 31 in turn (not
committed), the spread run measured 4.00 flits per cycle in phase and with the
trees 16 cycles apart at every total, and every bench item passed.

A draft of the design left one survivor in the prediction: a term of the
"flit ahead" test stuck at 1, which only makes the prediction more cautious,
so the main bench, which reports the in-phase rate as a figure, passed. The
extra bench ``tests/rdh_spread_tb.sv`` fails below four flits per cycle with
the banks releasing together, at totals of 16 and 4. On the RTL of commit
b430ee4 it fails (3.640 and 2.890 flits per cycle); on commit 261914c it
passes (4.000). Extra benches count for coverage and mutants but not at a
release.

Build
-----

``make signoff`` in a fresh clone of commit 261914c beside the locked limits,
8 threads, from 04:15. The synthesis, floorplan, global placement and
placement databases were copied from the scratch clone's build of the same
RTL and scripts (the stamps compare content, and the stages repeat exactly at
a fixed thread count), so the run started at the clock-tree stage.

Stage figures of the flow's reports (setup and hold at SS and FF):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - stage
     - this build
     - release 1.2 build (runs/015)
   * - placement, worst setup
     - +2.96 ps
     - +6.25 ps
   * - clock tree, setup SS worst / total
     - -98.4 / -51,161 ps
     - -72.1 / -8,831 ps
   * - clock tree, hold FF worst
     - -18.8 ps
     - -17.6 ps
   * - global route before repair, setup SS worst / total
     - -93.9 / -45,578 ps
     - -99.9 / -15,673 ps
   * - global route after repair, setup SS worst / total
     - -29.8 / -88.5 ps
     - +3.1 / 0 ps
   * - global route after repair, hold SS / FF
     - +19.0 / +15.2 ps
     - +29.7 / +13.5 ps

At the clock-tree stage the worst paths run from bank 3's read register
through the 128-to-1 count read into the update register and the count
flip-flops; each count flip-flop now also feeds the prediction's count read.
After the repair on the global route, the worst path (read with placement
parasitics on the global-route database, -17.1 ps) is the bank's ready into
the tree roots: from ``update_release`` through the sum of the held releases
(seven cells, 194 ps), the crossbar's grant and the combine stage's advance
to a root entry's clock-gate enable.

Credit from flip-flops
----------------------

The build of commit 261914c was stopped in detailed routing at 07:35 (the
first of its router iterations took 35 minutes and the second more than 48,
against 28 and 39 in runs/015), since its global route after repair missed
setup on the bank's ready. Two changes to the credit, each in a scratch clone
of the RTL of commit 261914c, were judged at placement (``make place
THREADS=6``, beside that build):

- the held releases as a register that rises with a flit predicted to
  release and falls with a result leaving or a prediction that did not
  release, in place of the sum: bench 15 of 15, placement -0.26 ps; the
  worst path then runs from the combine-2 valid bits into the bank and back
  to the crossbar;
- as above, with the bank giving the crossbar two flip-flops (fewer than four
  held; exactly four held) and the crossbar forming each bank's ready from
  them, the lane valid bits and the banks' prediction bits: bench 15 of 15,
  coverage 100% of lines and branches, mutants 96.7% and 95.0% by the main
  bench alone, in-phase spread 4.00, placement +21.87 ps (bank_update +42.1,
  macro read +114.6 ps), 98,547 placed cells, 10,494 SLVT.

The second is the design that follows commit 261914c, with the OR of the
banks' prediction bits moved into the crossbar: commit 1dea2a4. On its RTL
the bench, coverage and the extra bench pass, and the sweep of the bench's
spread total (4, 8, 16 and 31, not committed) gave 4.00 flits per cycle in
phase and 16 cycles apart at every total, with every bench item passing. It
synthesizes to 102,589 cells, 20,746 flip-flops and 324 clock gates.

Build of commit 1dea2a4
-----------------------

``make signoff`` in a fresh clone of commit 1dea2a4 beside the locked
limits, 8 threads, from 07:35, from synthesis.
Placement: worst setup +14.79 ps, TNS 0 (groups: bank and combine +14.8,
tree node and crossbar +55.8, bank update +55.7, macro read +104.9 ps),
99,042 standard cells, 20,746 flip-flops, 324 clock gates, 10,686 SLVT
cells (runs/015: +6.25 ps and 15,404 SLVT). The clock-tree stage was running
when this record was written; the later stages, the sign-off run and the
release run remain to be done.

CI (``.ci/run`` on fresh clones): 7 passed, 0 failed on commit 261914c and on
commit 1dea2a4 (function with mutants 96.7% / 95.0% by the main bench alone
and the tree-node survivor, flow through global placement, early sign-off,
floorplan check).

That build passed the clock-tree stage (setup at SS -135.8 ps worst, TNS
-4,378.6 ps; hold at FF -3.2 ps) and the edits, and was stopped in the route
stage when commit 3755509 replaced its RTL (runs/018).

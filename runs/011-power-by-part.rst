Power by part of the closure build
==================================

The closure build (runs/010) meets every limit, but quarter-load power is
39.8% of full load against the limit of 40%, and the chip carries 64 hubs.
Before any change, its standard-cell power was broken down by part of the
design with ``scripts/power_parts.py``, which reads the folder that the power
check writes (the netlist and one instance report for each window) and sorts
every cell into a part. Clock buffers count under the unit whose registers
they clock, and a hold buffer under the kind of path that its buffer chain
delays. The figures are those of the power check of the closure build's
``make signoff``: the routed design with its SPEF, typical corner, the bench's
four windows.

Closure build, routed, in mW:

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10

   * - Part
     - Cells
     - Idle
     - Quarter
     - Spread quarter
     - Full
   * - standard cells
     - 117,923
     - 2.155
     - 18.532
     - 27.715
     - 46.592
   * - clock tree above the gates
     - 121
     - 1.309
     - 1.309
     - 1.309
     - 1.309
   * - balance buffers above the gates
     - 320
     - 0.409
     - 0.409
     - 0.409
     - 0.409
   * - clock gates
     - 316
     - 0.100
     - 0.163
     - 0.197
     - 0.231
   * - clock tree below the gates
     - 2,989
     - 0.041
     - 3.531
     - 5.888
     - 9.579
   * - balance buffers below the gates
     - 785
     - 0.007
     - 0.151
     - 0.207
     - 0.332
   * - macro clock buffers
     - 16
     - 0.000
     - 0.058
     - 0.058
     - 0.058
   * - flip-flops
     - 20,698
     - 0.116
     - 6.344
     - 10.038
     - 18.090
   * - hold buffers on scan links
     - 11,526
     - 0.004
     - 0.220
     - 0.293
     - 0.672
   * - hold buffers on PE inputs
     - 4,554
     - 0.002
     - 0.406
     - 0.414
     - 1.648
   * - hold buffers within the banks
     - 1,095
     - 0.000
     - 0.081
     - 0.082
     - 0.081
   * - other hold buffers (trees 742, combine 273, other 127)
     - 1,142
     - 0.000
     - 0.003
     - 0.004
     - 0.011
   * - I/O buffers, tie cells, scan enable tree
     - 1,354
     - 0.007
     - 0.008
     - 0.008
     - 0.008
   * - logic of the units
     - 73,007
     - 0.159
     - 5.848
     - 8.807
     - 14.165

By unit, with each unit's clock tree, gates and balance buffers, in mW:

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10

   * - Unit
     - Cells
     - Idle
     - Quarter
     - Spread quarter
     - Full
   * - merge trees
     - 38,939
     - 0.086
     - 4.989
     - 10.397
     - 20.143
   * - port buffers
     - 10,350
     - 0.226
     - 2.675
     - 2.690
     - 10.244
   * - combine
     - 10,743
     - 0.057
     - 2.168
     - 5.829
     - 5.808
   * - banks
     - 32,233
     - 0.712
     - 5.027
     - 5.042
     - 5.026
   * - result port
     - 932
     - 0.034
     - 1.063
     - 1.064
     - 1.063
   * - crossbar
     - 2,975
     - 0.006
     - 0.477
     - 0.476
     - 0.476
   * - top-level clock, status, reset and register port
     - 2,080
     - 1.020
     - 1.414
     - 1.415
     - 1.413

The isolation of invalid flits is not a part of its own. It is done by the
clock gates of the operand registers, which load only valid flits (counted
with the flip-flops and gates), and by masks in the combine stage's logic,
whose cells carry no name that sets them apart.

Findings
--------

Hold buffers are 18,317 of the 117,923 cells (15.5%). Of the 20,682 links
between flip-flops in the scan chains, 15,530 join flip-flops on different
clock leaves, and 78% of those carry one or two hold buffers, against 2% of
the links within a leaf. scan_en is left free in the flow's constraints, so
the links are timed in the functional mode and get hold repair there.

Each PE input bit passes two HB4xp67 that its skid and head registers share.
Without them, hold at the port registers misses by 33.6 ps at FF
(``pe_data[77]``): the input delay counts from the reference register's early
arrival (188.4 ps) and the register's clock arrives late (221.7 ps), the 5%
derates on each side of about 200 ps of insertion delay, and 8 ps of
uncertainty come on top. Clocking the port registers earlier gives no room.
On a trial clock-tree database with sized clock buffers, the head registers' paths
already had a worst hold slack of 9.6 ps at FF (10% of endpoints under
19.3 ps), and the inputs' worst setup slack at SS was -1.3 ps, into the
ports' clock gate enables.

The clock tree takes 11.9 mW of the 46.6 mW at full load. The tree builder
uses BUFx12 for all 3,073 tree buffers, and most of them drive 7 to 25 fF. At
the kit's smallest slew and load, a BUFx12 takes 1.17 and 1.47 fJ of internal
energy for a rising and a falling edge, a BUFx4f 0.36 and 0.61 fJ. The tree
buffers took 6.67 mW of internal and 4.13 mW of switching power at full load.
The 121 buffers above the gates and 320 balance buffers ahead of a gate run
in every window and are most of the idle power.

The banks (5.03 mW), the result port (1.06 mW) and the crossbar (0.48 mW)
draw the same power at quarter and full load, since the banks take one update
a cycle in both windows. A saving that follows the load lowers full load more
than quarter load and raises their ratio. For both 38% and 42 mW, the part
that does not follow the load has to fall by about 1.9 mW and the rest by
about 2.7 mW.

Order of work: hold buffers on scan links (cells), clock buffers sized to
their load (clock power at every load), then the parts that do not follow the
load (balance buffers ahead of the gates, the bank clock above its gates).

Clock-tree stage trials
-----------------------

The changes below were made to the clock-tree stage one after another and
judged on its database, from the closure build's placement, with parasitics
estimated from placement (``scripts/power_windows.py --odb`` on ``4_cts.odb``,
typical corner, the same windows, 8 threads).

Scan chains by leaf. The chains are stitched again once the tree is built
(``scripts/scan_restitch.tcl``). Each chain keeps its flip-flops, its ends and
its course through the die, but takes the flip-flops of one clock leaf in a
run. Links between leaves fell from 15,522 to 3,403. Within each run of six
leaves along the course, the later clocked leaf goes first, so that most links
between leaves launch late and capture early; that took the scan-link hold
buffers from 1,129 to 966.

Clock buffers sized to their load. Every tree buffer starts at BUFx4f and
steps up a size (BUFx6f, BUFx8, BUFx12) wherever a pin that it drives has a
slew over 30 ps at TT, with the clock wires estimated on M3. 2,838 buffers
stayed at BUFx4f, 89 became BUFx6f, 19 BUFx8 and 127 BUFx12.

Balance. The 42 flip-flops of the two-flop synchronizers are left out of the
balance. Each had been a branch of its own, ahead of the gated branches, and
took about seven BUFx2 running in every cycle (226 on the 32 port-enable
synchronizer flops alone). The macros' clock branches are balanced to 40 ps
ahead of the registers. A macro needs 50 ps of hold on its inputs; at sign-off
of the closure build its inputs had at least 338 ps of setup slack at SS, and
its read data had the least setup slack of its paths (33.1 ps). Bank 0's upper
macro's write clock came 44 ps after the register on its write data, which
left the 4.2 ps of hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Clock-tree database
     - Closure build
     - Chains by leaf
     - and sized buffers
     - and the balance
   * - standard cells
     - 113,555
     - 106,026
     - 105,813
     - 105,025
   * - hold buffers (scan links, PE inputs)
     - 14,344 (8,582, 4,519)
     - 6,815 (1,108, 4,520)
     - 6,496 (1,129, 4,516)
     - 6,013 (967, 4,516)
   * - balance buffers (ahead of a gate)
     - 1,105 (339)
     - 1,105 (339)
     - 1,210 (339)
     - 895 (61)
   * - idle, mW
     - 2.054
     - 2.051
     - 1.607
     - 1.260
   * - quarter, mW
     - 17.993
     - 18.033
     - 16.177
     - 15.813
   * - full, mW
     - 45.226
     - 45.354
     - 41.098
     - 40.729
   * - quarter/full
     - 39.8%
     - 39.8%
     - 39.4%
     - 38.8%
   * - clock tree below the gates, full, mW
     - 8.452
     - 8.452
     - 4.594
     - 4.594
   * - setup SS / hold FF, ps
     - -28.8 / -3.1
     - -49.2 / +9.3
     - -32.1 / +9.8
     - -37.4 / +9.5

The chains by leaf remove 7,500 hold buffers but no power: the scan link of a
flip-flop now loads its output directly, and the flip-flops' switching power
rose by as much as the buffers took (18.13 to 18.59 mW at full). The sized
buffers save 4.1 mW at full load and 1.8 mW at quarter load. The balance
changes save 0.35 mW in every window, which is what lowers the ratio. The
setup misses at this stage are the crossings between the core and the
register clock, which the route stage repairs, as in the closure build.

The two figures left after the balance, 4,516 hold buffers on the PE inputs
(1.52 mW at full) and the banks, result port and crossbar, are the ones that
the findings above give no flow change for.

Route stage, global route, with the chains by leaf and the sized buffers
(``ROUTE_STOP=grt``, 6 threads):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global route
     - Closure build (runs/010)
     - Chains by leaf, sized buffers
   * - setup SS before / after repair, ps
     - -52.2 / +5.8
     - -83.4 / +12.2
   * - hold SS / FF after repair, ps
     - +32.0 / +13.9
     - +26.9 / +12.5
   * - hold buffers inserted
     - 3,830
     - 448
   * - clock pins at TT, worst
     - 51.5 ps
     - 43.5 ps, none over 50 ps

The edits stage's leaf splits did not settle within four rounds on the sized
tree (ten pins over 45 ps, worst 63.8 ps by its last global route), although
the route stage's own global route read none over 50 ps; the stage now has
six rounds. A trial that gave a slow leaf back its BUFx12 before splitting it
read worse after its first round (61 pins over 45 ps, worst 82.8 ps, against
15 and 62.9 ps with splits alone), since the wider buffer moved its
neighbours in legalization, and was dropped.

Cell power recovery. ``repair_timing -recover_power 100`` on the clock-tree
database with all the changes above resized about 200 cells before it stopped
making progress and took the standard-cell area from 18,935 to 18,927 µm²
(0.04%). The repairs had left few cells larger than their paths need, so this
gives no measurable power and is not in the flow. Its power was not measured.

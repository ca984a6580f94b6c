Release 1.3 build with setup margins
====================================

The build of commit 31d1f07 (runs/018) missed setup at SS in sign-off by
3.3 ps on eight endpoints, from merge-tree entry ``weight_q`` registers to
their entry clock gates' enables. The RTL is unchanged here; commits 45ef430
and 9d12075 change the flow, and this record is the build of those commits.

Cause
-----

Read from record 018 and from this build's stage reports:

- The setup repairs at placement and after the clock tree aimed at zero
  slack: placement met setup by 1.8 ps, and what the clock tree and routing
  took afterwards had to be won back by the route stage alone.
- In the route stage, legalization after the global-route repair moved
  setup again. This build shows it: -13.3 ps after the setup repair,
  -50.7 ps after the hold repair's legalization and the incremental global
  route. The stage then went on to detailed routing without another repair.
- The ECO swapped threshold voltages only on paths that failed on its own
  timer, and at the ends of those paths. Sign-off extracts afresh and read
  the merge-tree gate enables 3.3 ps short, while the ECO's timer had its
  worst path elsewhere, so no swap was tried at those gates. Hold at FF was
  under the ECO's 6 ps margin before any swap (+4.9 ps), and that bound
  undid every end swap, whatever its effect on hold.

Changes
-------

- ``flow/place.tcl`` and ``flow/cts.tcl``: setup repair with a 10 ps
  margin.
- ``flow/route.tcl``: slack reported after the setup and hold repairs, and a
  second setup repair (15 ps margin) with its own legalization and
  incremental global route where setup is under 10 ps after the first.
- ``flow/eco.tcl``: the Vt swaps take every endpoint under +5 ps at SS (the
  target), gates and launching registers included; an end swap is kept
  where its endpoint gains, setup does not fall, and hold at SS and FF stays
  within its margin or, where it was under it before, gets no worse. Paths
  that start or end at a port are passed over by the swaps (a trial on the
  clock-tree database stopped on an input port's path).
- ``flow/route.tcl``, ``flow/detail_route.tcl`` and ``flow/backend.mk``
  (commit b832e65): detailed routing, extraction and the extracted timing
  reports move from the route stage into a stage of their own that starts
  from the global-route database (below).

The ECO procedures were tried on this build's clock-tree database with the
placement estimate and a 30 ps target (a scratch copy of the script, not
committed): setup went from -10.4 ps to +29.9 ps on 349 SLVT swaps, and the
session ran to the end of the leakage recovery. That trial also read hold at
SS worse after the leakage recovery (-12.5 to -54.4 ps) on that database.

The cause is the trial's timer, not the swaps. Two more trials on the same
database (scratch scripts, 4 threads) ran only the recovery's swaps to LVT
and then put every cell back to SLVT, so that the netlist ended as it began:

- under the placement estimate, hold at SS read +14.0 ps before and
  -35.2 ps after (FF: -23.0 and -47.2 ps). On the worst path, a merge-tree
  register's output drives a port buffer's scan input; its net read 16.4 fF
  before and 2.9 fF after, its pin loads without the wire, so the register's
  clock-to-output fell from 121.0 to 68.2 ps. A fresh placement estimate
  gave back +14.0 ps. A cell swapped in place thus leaves its nets without
  estimated wire until the next estimate.
- with the same estimate written out as SPEF and read back per corner, as
  the ECO reads the route stage's extraction, every slack was the same
  before and after (setup -10.2 ps, hold +16.6 ps SS and -23.4 ps FF); with
  its 10,288 cells at LVT (the cells with 25 ps of setup slack under these
  parasitics), setup at SS read -111.0 ps before they went back.

The ECO on the routed database is therefore not touched by this; a trial of
its procedures before routing has to estimate again after its swaps.

Build
-----

``make signoff`` in a fresh clone of adc6be7, 8 threads, from 14:37 (synthesis,
floorplan and global placement, whose inputs 45ef430 does not change), then
the same target in that clone pulled to 45ef430 from placement on, and to
9d12075 before the ECO stage could start.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage (flow's reports)
     - this build
     - runs/018
   * - placement, setup worst / total
     - +12.06 / 0 ps
     - +1.81 / 0 ps
   * - placement, cells / SLVT
     - 101,340 / 11,249 (11.1%)
     - 101,340 / 11,236 (11.1%)
   * - clock tree, setup SS worst / total (global-route estimate)
     - -92.3 / -6,101.7 ps
     - -81.4 / -7,316.0 ps
   * - clock tree, hold FF worst
     - -32.2 ps
     - -29.4 ps
   * - global route before repair, setup SS worst / total
     - -87.9 / -20,236.9 ps
     - -68.5 / -7,210.4 ps
   * - after the setup repair
     - -13.3 / -61.5 ps
     - not reported
   * - after legalization and incremental global route
     - -50.7 / -313.5 ps
     - -5.3 / -20.2 ps
   * - after the second setup repair
     - +7.3 / 0 ps
     - (no second repair)
   * - hold SS / FF after repair
     - +20.9 / +6.1 ps
     - +20.6 / +6.7 ps

Global routing had no overflow before the repair. The repairs of the route
stage ran from 16:32 to 17:58 (runs/018: the whole stage before detailed
routing took less than two hours from the start of the build). Detailed
routing started after 17:58. Its first pass (iteration 0) took 1 h 15 min
of elapsed time at up to 39.6 GB and left 42,836 violations; iteration 1,
about as long, left 6,998, and iteration 2 started at about 21:05. The
stop of the session ended that run.

Detailed route started again
----------------------------

Commit b832e65 makes detailed routing a stage of its own
(``flow/detail_route.tcl``), which reads the global-route database
(``5_1_grt.odb``) that the route stage writes; the route stage now ends
there. This build's global-route database was kept, and its detailed
routing was started again from it at 22:01 the same day, by a scratch
script with the stage's commands (8 threads; the script also made a
placement estimate, which the stage does not, and which writes nothing to
the database). The route stage's commands up to that database are the
same in b832e65 as in 9d12075, so the build's stamps for both stages were
written for b832e65's files by hand, and ``make`` goes on from the routed
database.

A detailed route that starts from the saved database does not repeat one
that starts inside the route stage: track assignment laid 80,090 vertical
wires against 80,076, and iteration 0 left 43,098 violations against
42,836. The layout of this build is therefore that of commit b832e65's flow,
which always starts detailed routing from the saved database. That a clean
build of b832e65 repeats it exactly has not been run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - detailed route, from the saved database
     - violations left
     - elapsed
   * - iteration 0
     - 43,098
     - 58 min 43 s (peak 38.2 GB)
   * - iteration 1
     - 7,013
     - 1 h 42 min (peak 40.8 GB), beside the scratch timing trials above
   * - iteration 2
     - 5,404
     - 1 h 22 min, alone on the machine

The router's elapsed times are its own (``DRT-0267``, one an iteration);
pin access before them took 9 min 28 s. With 5,404 violations left after
three iterations that took four hours, the run could not end within the
session, and it was stopped at 02:27 in iteration 3, so this build has no
routed database. Earlier builds of this design took 2 h 10 min to
2 h 40 min for the whole of detailed routing (runs/010 to runs/015, and
runs/018 from 18:25 to 20:51), with 28 and 39 minutes for the first two
iterations in runs/015. Most of iteration 0's violations here are
end-of-line keep-outs on M2 (14,646 of 43,098); why this layout routes so
much more slowly has not been found.

Three scratch runs on the same global-route database, after the stop,
looked for a way to end detailed routing within a session:

- iteration 0 alone (``-droute_end_iter 0``, 8 threads) left 43,098
  violations again, so the route from that database repeats at a fixed
  thread count; pin access took 11 min 54 s and the iteration 1 h 10 min
  (1 h 23 min from start to end, 36.0 GB at most), and its database was
  written.
- a detailed route started on that database did not go on from its wires:
  track assignment was laid anew (80,090 vertical wires, as from the global
  route), the new iteration 0 began at 0 violations, and the router reported
  ``DRT-1231`` (a flip-flop's data pin without an access point). It was
  stopped 6 minutes into that iteration. Detailed routing therefore cannot
  be split into runs by its iterations with this router.
- 14 threads in place of 8 took pin access from 9 min 28 s to 6 min 34 s
  and iteration 0 to 30% in 7 min 14 s against 8 min 44 s; that run was
  stopped there.

Sign-off
--------

Not reached: detailed routing was stopped in iteration 3 of its second
start, and the extraction, the ECO, fill, the views, the sign-off run, the
power script's reports and ``signoff run --release`` did not run. Whether the margins close the 3.3 ps that sign-off read in
runs/018 is therefore not known. Synthesis reproduced runs/018's netlist
size (floorplan at 47.9% of the frozen core).

Next: a detailed route that ends within a session, then the ECO, fill,
the views and ``make signoff``'s sign-off run with this build's views in
the checkout.

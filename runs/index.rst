Runs
====

One row per run that decided something. Slack is setup at the slow corner
(SS, 0.63 V, 100 C) with 5% derate and 30 ps uncertainty; hold is at SS and
FF. A dash means the stage did not reach that figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - record
   * - depth study
     - 473b8be
     - synthesis at D = 1, 2, 4
     - -
     - -
     - -
     - -
     - -
     - 79,876 / 89,921 / 115,188
     - 001
   * - first placement
     - 473b8be
     - detailed placement
     - +12.1 (ideal clocks)
     - 0
     - -
     - -
     - -
     - 86,545
     -
   * - trial clock tree
     - 473b8be
     - clock tree, development run
     - -0.8, then +3.9 with balance buffers
     - -0.8, then 0
     - -64.9 SS / -42.1 FF, then +6.7 SS / -5.5 FF
     - -
     - -
     - 3,089 clock buffers
     -
   * - trial global route
     - 473b8be
     - global route on M2 to M6
     - -
     - -
     - -
     - 0 after extra iterations (20 min)
     - -
     - -
     -
   * - power estimate
     - 473b8be
     - placed and trial clock tree
     - -
     - -
     - -
     - -
     - -
     - quarter/full 40.2% placed, 41.4% with the tree
     - 003
   * - frozen RTL placement
     - e51ddf5
     - detailed placement
     - +24.0 (ideal clocks)
     - 0
     - -
     - -
     - -
     - 93,432 (14.8% SLVT)
     -
   * - power estimate
     - e51ddf5
     - detailed placement
     - -
     - -
     - -
     - -
     - -
     - quarter/full 38.9%, idle/full 1.6%
     - 003
   * - frozen RTL clock tree
     - 11db628
     - clock tree with balance buffers and repair
     - +1.8
     - 0
     - -5.9 SS / -10.4 FF
     - -
     - -
     - 3,069 clock and 428 balance buffers; slew 43.8 ps at TT
     -
   * - frozen RTL route
     - 11db628
     - detailed route, extracted by the flow
     - +0.6 (-123.7 before global-route repair)
     - 0
     - +21.5 SS / +2.8 FF
     - 0
     - 0 (0 antenna)
     - detailed route 1 h 41 min, 40 GB peak
     -
   * - first full sign-off
     - c9bb876
     - signoff run on the routed design
     - slack passes
     - 0
     - slack passes
     - 0
     - DRC pass (80 of 400 windows)
     - electrical fails: 256 slew pins, 42 ports; IR 0.56% / 0.60%
     - 004
   * - routed power
     - c9bb876
     - routed, flow's SPEF
     - -
     - -
     - -
     - -
     - -
     - quarter/full 41.4%, idle/full 6.8%
     - 003

   * - electrical ECO, runs 1 to 4
     - 726e624 (run 4)
     - ECO edits and repair on the routed database; incremental detailed route
     - +6.4 before the reroute (route stage's parasitics)
     - 0
     - +21.5 SS / +4.0 FF before the reroute
     - -
     - stopped: DRT-1231 on two untouched register pins in the third pass
     - 1 driver buffer, 215 tie cells, 43 port buffers, 3 clock twins; slew pins 261 to 6 (stale nets), clock pins over 60 ps 22 to 0
     - 005
   * - clean-checkout make signoff
     - 165a179
     - edits before routing, one detailed route, signoff run, own checks
     - +5.3 (flow's extraction)
     - 0
     - +20.5 SS / -0.9 FF (signoff -0.88 FF)
     - 0
     - 0 router violations; DRC, LVS, routing pass
     - SIGNOFF FAIL: netlist name clashes stopped 7 checks (fixed at 59a7338, those checks pass on the renamed layout); clock pins over 60 ps 11 (62.7 ps); 2 reset ports unbuffered
     - 006
   * - clean-checkout make signoff
     - 972fb50
     - every stage, signoff run, own checks (4 h 17 min)
     - -9.8 (flow's extraction and signoff), 34 endpoints
     - -169.1
     - +20.5 SS / +2.1 FF
     - 0
     - 0 router violations; DRC, LVS, routing pass
     - SIGNOFF FAIL, 25 passed: setup at SS missed; stale hold and clock slew rows; clock pins within 60 ps (59.2); electrical passes
     - 007
   * - threshold-voltage ECO and sign-off
     - ceafa74 (ECO of 9b766fd)
     - clean run's routed database; ECO, finish, views, signoff run, own checks
     - +6.8 (flow), +6.752 (signoff)
     - 0
     - +20.5 SS / +2.1 FF
     - 0
     - DRC, LVS, routing pass
     - SIGNOFF PASS, 27 passed; own power check fails (quarter/full 41.4%); 8 cells to SLVT
     - 007
   * - clock-tree trials with port group and tree gates
     - 93e8601 and scratch versions of the clock-tree stage
     - clock tree
     - -78.5 (B), -24.2 (A), +0.7 (D) after repair
     - -
     - -
     - -
     - -
     - balance buffers 1,371 / 2,408 / 1,521; port group gates' enables miss setup
     - 008
   * - closure run, clock-tree stage
     - 7515c11
     - clock tree (clean clone)
     - +4.0
     - 0
     - +8.4 SS / -2.5 FF
     - -
     - -
     - 1,146 balance buffers (788 under gates); quarter/full 39.9% estimated (40.9% before)
     - 008
   * - closure run, route and ECO
     - 7515c11 with 08d8762 and d96e640
     - detailed route, extraction, ECO (clean clone)
     - -6.9 (flow's extraction, after the ECO), 1 endpoint
     - -6.9
     - +19.4 SS / +7.1 FF
     - 0
     - 0 router violations
     - quarter/full 40.1% routed (final SPEF); 10 signal slew violations; 15 clock pins over 60 ps (75.0 ps) on one leaf net; sign-off run not finished in this record
     - 008
   * - closure fix trials on record 008's databases
     - d71b66d, 8b0f8e9
     - edits, global route; ECO and finish
     - -10.9 at global route after repair; +8.1 after the ECO (-6.9 before)
     - 0
     - +19.4 SS / +7.1 FF
     - 0
     - -
     - quarter/full 39.7% (40.1% before) after leakage recovery; 23 leaf nets split
     - 009
   * - release 1.0 build
     - 8b0f8e9 (release commit 47366c9)
     - make signoff from a fresh clone
     - +12.03 (sign-off)
     - 0
     - +23.76 SS / +3.24 FF
     - 0
     - 0 router violations; DRC pass
     - SIGNOFF FAIL: clocks (11 pins, 62.43 ps), goals (die 37,070 um2), rebuilt; quarter/full 39.7%
     - 009
   * - release run (--release)
     - 47366c9, on the build of 8b0f8e9
     - signoff run --release
     - +12.03
     - 0
     - +23.76 SS / +3.24 FF
     - 0
     - DRC pass
     - SIGNOFF FAIL: 28 passed; clocks and goals failed (both pending)
     - 009
   * - edits rounds trial
     - d31d780
     - edits on record 009's clock-tree database; global route in a fresh session
     - -
     - -
     - -
     - 0
     - -
     - 36 leaf nets split in four rounds; worst clock pin 48.0 ps by the estimate (79.0 before)
     - 010
   * - closure build
     - d31d780 (views and record in f4b7527)
     - make signoff from a fresh clone
     - +10.64 (sign-off)
     - 0
     - +25.49 SS / +4.24 FF
     - 0
     - 0 router violations; DRC pass
     - 117,923; SIGNOFF FAIL on bookkeeping only: pending rows to remove (clocks, goals), views not yet committed (rebuilt); clock pins 40.97 ps; die 36,966.6 um2; quarter/full 39.8%
     - 010
   * - release run (--release)
     - f4b7527, on the build of d31d780
     - signoff run --release
     - +10.64
     - 0
     - +25.49 SS / +4.24 FF
     - 0
     - DRC pass
     - SIGNOFF PASS: 30 passed, nothing pending
     - 010
   * - DRC draws (--seed 11 to 14)
     - f4b7527, on the build of d31d780
     - signoff run --only drc, four seeds
     - -
     - -
     - -
     - -
     - pass in each draw, 0 violations
     - 245 distinct windows of 400 in five draws
     - 010
   * - power by part
     - 1f0aa45, on the build of d31d780
     - power check's dumps, routed with SPEF
     - -
     - -
     - -
     - -
     - -
     - 117,923; 18,317 hold buffers (11,526 on scan links, 4,554 on PE inputs); clock tree 11.9 of 46.6 mW at full
     - 011
   * - clock-tree trials
     - d29e318 and the steps before it, from the closure build's placement
     - clock tree, power from placement parasitics
     - -37.4 (crossings, repaired at route)
     - -78.1
     - +17.4 SS / +9.5 FF
     - -
     - -
     - 105,025; full 40.73 mW, quarter 15.81 mW (38.8%), idle 1.26 mW; 6,013 hold buffers
     - 011
   * - global route trial (chains by leaf, sized buffers)
     - between 23a0e53 and d29e318
     - ROUTE_STOP=grt
     - +12.2 after repair
     - 0
     - +26.9 SS / +12.5 FF
     - 0
     - -
     - clock pins worst 43.5 ps by the estimate; 448 hold buffers at route (3,830 in the closure build)
     - 011
   * - trial build of the sized tree
     - d29e318, from the closure build's placement
     - clock tree to final database, 8 threads
     - -9.5 extracted before the ECO, +8.0 final
     - 0 final
     - +19.0 SS / +3.0 FF
     - 0
     - 0 router violations
     - 108,927; full 42.18 mW, quarter 16.42 mW (38.9%), idle 1.38 mW; clock skew after routing that the stage's estimate did not see
     - 012
   * - sign-off run on the trial build
     - d29e318, on the trial build
     - signoff run, full
     - +7.98
     - 0
     - +2.98 (scan link, both modes)
     - 0
     - DRC pass
     - SIGNOFF FAIL on rebuilt (no views) and record only; 27 passed; power_mw 40.558 (43.104 recorded)
     - 012
   * - balance on global route, hold left to the route stage
     - working tree after 67c325a (runs/013 trial 2), from the closure placement
     - global route (ROUTE_STOP=grt), 8 threads
     - -2.0 after repair
     - 0
     - +26.5 SS / +13.1 FF
     - 0
     - -
     - 110,354; 2,334 port buffers; route-stage hold repair 1 h 10 min for 8,526 endpoints; not taken
     - 013
   * - balance on global route, hold repair kept in the clock-tree stage
     - working tree (runs/013 trial 3), from the closure placement
     - global route (ROUTE_STOP=grt), 8 threads
     - +8.8 after repair
     - 0
     - +28.5 SS / +15.0 FF
     - 0
     - -
     - 108,863; branches spread 47.3 ps after the edits stage (trunk nets split)
     - 013
   * - trial 3 with a buffer per slow trunk pin
     - working tree (runs/013 trial 4), from trial 3's clock-tree database
     - global route (ROUTE_STOP=grt), 8 threads
     - +13.8 after repair
     - 0
     - +25.7 SS / +10.8 FF
     - 0
     - -
     - 108,907; spread 27.0 ps after the edits stage; merge trees 0 and 1 23 ps late; one leaf net read at 90.3 ps at TT
     - 013
   * - trunk buffers stepped up first
     - 2fafce9 (runs/013 trial 5), from trial 3's clock-tree database
     - global route (ROUTE_STOP=grt), 8 threads
     - +3.1 after repair (+15.9 before the hold repair)
     - 0
     - +29.7 SS / +13.5 FF
     - 0
     - -
     - 108,415; spread 27.3 ps after the route stage; 1,011 hold buffers at route; full 40.97 / quarter 15.91 mW (38.8%) on the estimate
     - 013
   * - release 1.1 build
     - c03e97a, fresh clone beside the locked limits (``make signoff``)
     - GDS, views, sign-off, 8 threads
     - +5.40 sign-off (-18.1 extracted before the ECO)
     - 0
     - +20.64 SS / +5.26 FF
     - 0
     - 0 (80 windows; 247 of 400 in five draws)
     - 108,415; full 42.04 / quarter 16.34 mW (38.9%) / idle 1.36 mW; power_mw 40.48; SIGNOFF FAIL on rebuilt alone, then SIGNOFF PASS in the --release run at d139c54
     - 014
   * - release 1.2 build
     - d200ed7, fresh clone beside the locked limits (``make signoff``)
     - GDS, views, sign-off, 8 threads
     - +5.53 sign-off (-13.6 extracted before the ECO)
     - 0
     - +20.89 SS / +5.29 FF; shift timed on 42,867 endpoints (279 before)
     - 0
     - 0 (80 windows; 247 of 400 in five draws)
     - 108,415; full 42.04 / quarter 16.34 mW (38.9%) / idle 1.36 mW; power_mw 40.48; ECO hold search returned 1 path, 0 cells swapped; SIGNOFF FAIL on rebuilt and the pending key, then SIGNOFF FAIL in the --release run at 285ec40 on the pending in-phase spread goal alone (29 passed)
     - 015
   * - spread by total
     - b430ee4, bench default total changed in a scratch clone
     - bench only
     - -
     - -
     - -
     - -
     - -
     - in phase 2.92 / 3.37 / 3.65 / 3.82 flits per cycle at totals 4 / 8 / 16 / 31
     - 016
   * - release prediction
     - 261914c (attempts in scratch clones of b430ee4)
     - global route; detailed route stopped
     - -29.8 after repair at global route; +2.96 at placement (-123.96 for the draft)
     - -88.5 at global route
     - +19.0 SS / +15.2 FF at global route
     - 0
     - -
     - 103,607 synthesized; in phase 4.00 flits per cycle at totals 4 to 31
     - 017
   * - credit from flip-flops
     - 1dea2a4, fresh clone (``make signoff``, stopped in routing when its
       RTL was replaced)
     - edits
     - +14.79 at placement; -135.8 after the clock tree
     - 0
     - -
     - -
     - -
     - 102,589 synthesized, 99,042 placed; in phase 4.00 at totals 4 to 31
     - 017
   * - exact release prediction
     - 3755509, fresh clone (``make signoff``, stopped)
     - placement
     - -17.09 at placement
     - -256.6
     - -
     - -
     - -
     - 103,784 synthesized, 100,860 placed; stream after burst 4.00 to 4.57
     - 018
   * - head and second lane registered
     - 255f304, fresh clone (``make signoff``, stopped)
     - synthesis (floorplan at 48.2%, outside 44 to 48%)
     - -
     - -
     - -
     - -
     - -
     - 105,729 synthesized
     - 018
   * - release 1.3 build
     - 31d1f07, fresh clone (``make signoff``; sign-off run not ended)
     - GDS and views; sign-off slack failed
     - -3.3 (sign-off); -1.5 after the ECO
     - -13.7 (sign-off)
     - +4.9 FF (flow)
     - 0
     - 0 (router); sign-off drc pass
     - 104,697 synthesized; floorplan at 47.9%
     - 018
   * - release 1.3 build with setup margins
     - 45ef430 and 9d12075, fresh clone (``make signoff``); detailed route started again from the saved global-route database as in b832e65
     - detailed route, stopped in iteration 3 of the second start
     - +12.06 at placement; +7.3 at global route after the second repair
     - 0 at global route
     - +6.1 FF (global route)
     - 0
     - 43,098, 7,013 and 5,404 after iterations 0, 1 and 2 (second start)
     - 101,340 placed
     - 019

The bench figures are recorded in record 002 and in the README.

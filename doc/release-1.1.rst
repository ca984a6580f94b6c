=========================
Amethyst-RDH Release 1.1
=========================

Release 1.1 is commit c03e97a. Its layout, views and figures come from one
``make signoff`` of a fresh clone of c03e97a beside the locked limits, with
8 threads (04:39 to 10:32, runs/014). The commits after c03e97a change no
build input: they add that build's hand-off views, its sign-off record
(``runs/signoff.csv``), pictures and documents; the power feed points that
the build wrote were unchanged.
Release 1.1 changes no RTL and no constraint; it changes the clock-tree,
edits and power-report steps of the flow.

Status
======

The build's ``make signoff`` passed every check of the design (28 checks
passed) and the project's own checks; its verdict was SIGNOFF FAIL on
``rebuilt`` alone, since the views in ``views/`` were the closure build's.
The build's views and record are committed in d139c54. ``signoff run
--release`` on the same build at d139c54 (no build input changed) gave
**SIGNOFF PASS**: 30 checks passed, ``rebuilt`` and ``record`` among them,
nothing pending (10:32 to 12:02, runs/014). Release 1.1 is signed off on
that build. A single ``make signoff`` of a commit that carries these views
and this record, which would give SIGNOFF PASS in one piece, has not been
run.

No limit of the specification is missed. Four targets of release 1.1 are
missed: setup before the ECO, hold at FF, full-load power (by 0.04 mW) and
quarter/full (below).

What changed since release 1.0 and the closure build
=====================================================

- Clock tree (commit d29e318, runs/011): tree buffers sized to their load
  (BUFx4f to BUFx12) instead of all BUFx12; scan chains stitched again by
  clock leaf after the tree, so that a scan link joins neighbours on one
  leaf; the synchronizers' flip-flops left out of the branch balance; macro
  clocks balanced 40 ps ahead of the registers.
- Branch balance on global route (commit 2fafce9, runs/013): the gated
  branches are balanced on a global route of the tree, to the 95th
  percentile of their mean arrivals, with the delay below each gate where
  its enable has setup slack; the edits stage no longer splits trunk nets.
- Power report by part (commit 33af545, runs/011): ``scripts/power_parts.py``
  sorts cells into parts of the design, clock buffers under the unit whose
  registers they clock.

Figures against release 1.0 and the closure build
==================================================

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 1.0 (runs/009)
     - Closure build (runs/010)
     - Release 1.1 (runs/014)
     - Target of release 1.1
   * - full load, standard cells
     - 46.53 mW
     - 46.59 mW
     - 42.04 mW
     - at most 42.0 mW: **missed** by 0.04 mW
   * - quarter / full
     - 39.7%
     - 39.8%
     - 38.9%
     - at most 38%: **missed**
   * - idle
     - 2.12 mW (4.5%)
     - 2.16 mW (4.6%)
     - 1.36 mW (3.2%)
     - at most 2.16 mW: met
   * - sign-off ``power_mw``
     - 43.07 mW
     - 43.10 mW
     - 40.48 mW
     - below 43.10 mW: met
   * - setup SS, extracted, before the ECO
     - +16.3 ps
     - +14.0 ps
     - -18.1 ps
     - at least +10 ps: **missed**
   * - setup SS, sign-off
     - +12.03 ps
     - +10.64 ps
     - +5.40 ps
     - met
   * - hold FF, sign-off
     - +3.24 ps
     - +4.24 ps
     - +5.26 ps
     - at least +6 ps: **missed**
   * - hold SS, sign-off
     - +23.76 ps
     - +25.49 ps
     - +20.64 ps
     - at least +6 ps: met
   * - clock pins at TT, worst
     - 62.43 ps
     - 40.97 ps
     - 44.59 ps
     - at most 55 ps: met
   * - SLVT share
     - 2.7%
     - 3.0%
     - 3.4%
     - at most 25%: met
   * - static IR drop, worst rail
     - 0.84%
     - 0.66%
     - 0.58%
     - at most 2%: met
   * - outline
     - 37,070.5 um2 (missed)
     - 36,966.6 um2
     - 36,966.6 um2
     - the frozen outline: met
   * - gated flip-flops
     - 99.8%
     - 99.8%
     - 99.8%
     - at least 92%: met
   * - throughput, latency
     - 16.0, 4.00, 9
     - 16.0, 4.00, 9
     - 16.0, 4.00, 9
     - 16.0 and 4.00 flits per cycle, 9 cycles: met
   * - standard cells, placed
     - 118,388
     - 117,923
     - 108,415
     -
   * - hold buffers
     - not counted
     - 18,317
     - 8,220
     -
   * - clock tree at full load (above and below the gates, balance and macro buffers)
     - 11.59 mW
     - 11.69 mW
     - 7.10 mW
     -

The release 1.0 and closure figures are those of their records; the power
figures are the power check's (routed, with SPEF, typical corner, the
bench's windows), the timing figures sign-off's unless the row says
otherwise.

Targets missed, and why
=======================

No limit of the specification is missed. Four targets that release 1.1 set
itself are missed; each was worked on in at least three ways first
(runs/011 to runs/014), and the release goes on from this build with the
figures below.

- **Setup at SS before the ECO: -18.1 ps** against at least +10 ps. All 18
  endpoints under 0 ps are bank 2's tag-decode paths, from ``read_tag[2]``
  to the ``count_value`` registers of count groups 19 to 23. The read tag
  drives placement buffers with 27 to 53 loads over long wires, and the
  count groups' clock branches come 5 to 25 ps before the bank's read
  branch; a replay of the route stage showed these paths moving by about 15
  ps with the global router's choice for the same placement (runs/013). The
  ECO's swaps meet setup (+5.40 ps at sign-off). Attempts: the sized tree
  (runs/011, runs/012: -9.5 ps), the balance on global route (runs/013,
  trials 2 to 5: +3.1 to +13.8 ps at global route), the trunk-split fix
  (runs/013). Next: shorter wires on the decode nets' buffering, so that
  routing cannot move them.
- **Hold at FF: +5.26 ps** against at least +6 ps, on a scan link from bank
  0's queue slot 2 to bank 1's queue slot 1 (+4.4 ps before the ECO). The
  ECO's hold search returned no path in this build, since its bound was
  passed in seconds to a command that takes picoseconds (mended in commit
  2c13d87, runs/015); a hold buffer needs the ECO's reroute. Detailed routing took 9.1 ps of FF hold from the global
  route's +13.5 ps. Attempts: macro clocks 40 ps ahead of the registers
  (runs/011: the closure build's worst, bank 0's write data, is gone), scan
  chains stitched again by clock leaf (runs/011), the balance on global
  route (runs/013).
- **Full-load power: 42.04 mW** against at most 42.0 mW (46.59 in the
  closure build, 9.8% less). The clock tree fell from 11.69 to 7.10 mW and
  hold buffers on scan links from 11,526 to 2,160; flip-flops and logic
  rose by 0.65 mW, which was not traced.
- **Quarter/full: 38.9%** against at most 38% (limit 40%, 39.8% in the
  closure build). The banks (4.50 mW), the result port (0.97 mW) and the
  crossbar (0.48 mW) take the same power in the quarter window as at full
  load, since they work once for each update and both windows carry the
  same updates; with the clock tree's shared trunk (0.36 mW) they are 6.3
  of the 16.34 mW. Attempts: clock buffers sized to load, the balance below
  the gates and the synchronizers out of it (runs/011), the balance on
  global route (runs/013: 38.8 to 38.9% in every trial). Next: the banks'
  per-update power, whose clock tree runs 1.19 mW in every window.

What is signed off by the run
=============================

Function (bench 15 of 15 with throughput 16.0 and 4.00 flits per cycle
and latency 9 cycles, coverage 100% of lines and branches, mutants 100%
with 95% of the control mutants, equivalence of the RTL and the routed
netlist, gate-level simulation 22 of 22), structure and crossings, timing
(setup, hold and gating slack in both modes at SS, TT and FF: setup +5.40 ps
at SS, hold +5.26 ps at FF and +20.64 ps at SS; port budgets, constraints
and exceptions), clocks (clock-pin slew 44.59 ps at TT), electrical limits,
routing, DRC (80 of 400 windows in the run, 247 in five draws), LVS (traced
to the cells' pins), the power grid and static IR drop (0.58%), power
(40.48 mW), parasitics, the frozen outline (goals) and the rebuilt views.
The project's own checks passed in the same ``make signoff``: four-state
simulation, floorplan and scan, scan shift on the routed netlist, and the
power windows (quarter/full 38.9%, idle/full 3.2%, 99.8% of flip-flops
gated, SLVT 3.4%).

The integration notes (*Amethyst-RDH Integration Notes*) describe the views
of this build, its insertion delays and port timing, and what rests on
estimates: the register-file macro has only a typical timing model and no
layout, and its power is taken as 1.5 mW a macro.

Where each figure comes from
============================

Sign-off figures are from the release build's sign-off run
(``build/signoff/rdh/report.json``) and its ``--release`` run; power ratios,
the SLVT share and the gated share from ``scripts/power_windows.py`` in the
same ``make signoff``; timing before the ECO from the flow's
``route_summary.rpt``. The power table by part, before and after, is in
runs/014. Release 1.0's notes (*Amethyst-RDH Release 1.0*) stay as they
were, and commit 47366c9 still builds release 1.0.

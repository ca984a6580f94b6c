=========================
Amethyst-RDH Release 1.0
=========================

Release 1.0 is commit 47366c9. Its layout, views and figures come from one
``make signoff`` of a fresh clone of commit 8b0f8e9 beside the locked limits,
with 8 threads (runs/009). The commits between 8b0f8e9 and 47366c9 change no
build input: they add that build's hand-off views, its sign-off record
(``runs/signoff.csv``), its power feed points, the pending rows and documents.

Status
======

Release 1.0 is **not signed off**. The build's sign-off run ended with
SIGNOFF FAIL: ``clocks`` and ``goals`` failed on the build, and ``rebuilt``
failed because the views were committed after it. ``signoff run --release``
on the same build at the release commit gave SIGNOFF FAIL: 28 checks passed,
``rebuilt`` and ``record`` among them, and ``clocks`` and ``goals`` failed,
the two misses below (runs/009). The project's own checks passed.

What is signed off by the run
=============================

Function (bench 15 of 15, coverage 100% of lines and branches, mutants,
equivalence of the RTL and the routed netlist, gate-level simulation 22 of
22), structure and crossings, timing (setup, hold and gating slack in both
modes at SS, TT and FF: setup +12.03 ps at SS, hold +3.24 ps at FF; port
budgets, constraints and exceptions), electrical limits, routing, DRC (on 80
of 400 windows), LVS (traced to the cells' pins), the power grid and static
IR drop (0.84%), and parasitics. Quarter-load power meets its limit at 39.7%
of full load by the project's power windows.

What is open, and why
=====================

- Clock-pin slew at TT: 11 of 20,698 pins at up to 62.43 ps against 60 ps,
  on two leaf nets of bank 0's result queue routed on M2 and M3. Three
  attempts (runs/007 to runs/009) brought the worst pin from 75.0 ps; routing
  leaf nets above M3 is the next step. Listed in ``signoff/pending``.
- Outline: the die is 192.564 x 192.510 um (37,070 um²) against the
  192.294 x 192.240 um fixed at RTL freeze, because the floorplan stage sizes
  the core from the synthesized area and the merge-tree clock gates grew it.
  Fixing the die in the floorplan stage needs a new full build. Listed in
  ``signoff/pending``.
- Hold at FF keeps 3.24 ps, less than the 6 ps aimed at for the top's flat
  timing, on one scan path between two banks.

The integration notes (*Amethyst-RDH Integration Notes*) describe the views
of this build, its insertion delays and port timing, and what rests on
estimates: the register-file macro has only a typical timing model and no
layout, and its power is taken as 1.5 mW a macro.

Where each figure comes from
============================

All figures above are from the release build's sign-off run
(``build/signoff/rdh/report.json``), except the power ratios, the SLVT share
and the gated share, which come from ``scripts/power_windows.py`` in the same
``make signoff``. The README's table of targets gives each with its source.

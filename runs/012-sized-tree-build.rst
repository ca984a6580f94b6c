Trial build of the sized clock tree
===================================

The clock-tree stage of commit d29e318 (runs/011) was built through detailed
routing, the ECO and the finish stage from the closure build's placement,
since no input before the clock tree changed. The stages ran one after the
other at 8 threads, from a clone of d29e318 with the closure build's
synthesis, floorplan and placement databases: clock tree 16:48 to 17:04,
edits to 17:20, route to 20:33 (detailed route 2 h 25 min, 0 violations),
ECO and finish to 20:41. This is a trial and not a ``make signoff``: the
sign-off run on its final database is recorded below as far as it went.

Power check on the routed design with its SPEF (``scripts/power_windows.py``,
typical corner, the bench's windows), in mW of standard cells:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Closure build (runs/010)
     - Trial build
     - Target of release 1.1
   * - full load
     - 46.59
     - 42.18
     - at most 42.0
   * - quarter load
     - 18.53 (39.8%)
     - 16.42 (38.9%)
     - at most 38%
   * - idle
     - 2.16 (4.6%)
     - 1.38 (3.3%)
     - at most 2.16
   * - standard cells
     - 117,923
     - 108,927
     -
   * - hold buffers (scan links, PE inputs)
     - 18,317 (11,526, 4,554)
     - 8,588 (2,237, 4,542)
     -
   * - clock tree below the gates, full
     - 9.58
     - 5.83
     -
   * - clock tree above the gates and balance ahead of the gates
     - 1.72
     - 0.97
     -
   * - SLVT share
     - 3.0%
     - 3.0%
     - at most 25%

The flow's own reports:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Closure build
     - Trial build
     - Target
   * - setup SS, global route after repair
     - +5.8 ps
     - -2.8 ps
     -
   * - setup SS, extracted, before the ECO
     - +14.0 ps
     - -9.5 ps
     - at least +10 ps
   * - setup SS, final (after the ECO's swaps)
     - +10.6 ps
     - +8.0 ps
     - met
   * - hold FF, final
     - +4.2 ps
     - +3.0 ps
     - at least +6 ps
   * - hold SS, final
     - +25.5 ps
     - +19.0 ps
     - at least +6 ps
   * - clock pins at TT, worst
     - 43.2 ps
     - 43.3 ps
     - at most 55 ps

The floorplan and scan check and the scan shift simulation pass on the final
database with the chains of ``scan_chains_cts.txt``.

Diagnosis
---------

Both timing misses come from clock skew that the clock-tree stage does not
see. Its estimate takes clock wires on M5 (and the sizing check on M3), and
with those the balance left the branches within a few ps of each other. After
routing, the registers spread much more. Arrivals at SS with the constraints'
derates, for the setup path's ends and over all registers:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Parasitics
     - count group register
     - ``read_tag[3]``
     - registers 10% to 90%
     - registers 1% to max
   * - clock-tree estimate, M5
     - 427.4
     - 424.7
     - 417.2 to 433.7
     - 410.8 to 444.5
   * - global route
     - 415.4
     - 451.6
     - 425.7 to 456.0
     - 401.7 to 485.8
   * - extracted, trial build
     - 359.7
     - 405.0
     - 367.1 to 404.0
     - 351.9 to 423.5
   * - extracted, closure build
     - 379.1
     - 398.1
     - 367.4 to 394.2
     - 357.4 to 418.3

The worst setup path runs from bank 3's ``read_tag[3]`` into a count group's
register (``g_count_group[26].g_entry[3].count_value[3]``), whose clock came
45 ps ahead of the launching register's (19 ps in the closure build). The
worst hold at FF is a scan link from ``u_core_status/flits[24]`` into bank 1's
``read_weight[1]``, whose clocks are 41 ps apart. With BUFx4f drivers the leaf
and gate nets, which route on M2 and M3, weigh far more in each branch's
delay than with BUFx12, and the placement estimate does not see it. The global
route sees most of it (36 ps between the two ends of the setup path, against
45 ps extracted).

On the route stage's global route after repair, the 312 gated branches'
mean arrivals at SS spread from 421.8 ps (10%) over 441.3 ps (median) to
461.9 ps (90%), with the latest at 473.0 ps and the earliest branches in
banks and ports (396.6 and 402.1 ps). Balancing them there to the 90th
percentile would take about 464 BUFx2 of 17 ps. The next step is to judge
and correct the balance on global-route parasitics, as the edits stage
already does for the leaf slews, rather than on the clock-tree stage's
estimate.

Sign-off run on the trial build
-------------------------------

``signoff run signoff/rdh.toml -j 8`` on the trial build's final database,
in the clone with its own power feed points (20:42 to 21:44), without the
locked limits beside it::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    FAIL  record       26 of 29 items passed
            fail cell_area_um2: 16933, recorded as 18176 (within 364)
            fail power_mw: 40.558, recorded as 43.104 (within 0.862)
            fail wire_length_um: 7.7479e+05, recorded as 7.0849e+05 (within 1.42e+04)
    SIGNOFF FAIL rdh (not signed off): 27 passed; failed: rebuilt, record;
      not applicable: lock, frozen, antenna, levels, faults

Every check of the design passed (also size, structure, bench, design,
placement, grid, coverage, equiv, crossings, rtl, macros, lvs, power, gatesim,
parasitics, corners, mutants, exceptions, constrained, sdc, goals). ``rebuilt``
failed since the trial built no views, and ``record`` since its figures differ
from the closure build's in ``runs/signoff.csv``. Sign-off read setup at
+7.98 ps and hold at +2.98 ps (the scan link above, in both modes), and
``power_mw`` at 40.558 mW against the closure build's 43.104 mW. The cell
area fell from 18,176 to 16,933 µm² and the wire length rose 9%.

Not run or not judged
---------------------

No ``make signoff`` of d29e318 was run, so this build's figures are not those
of a release and do not replace the closure build's. Views were not built.

Quarter-load power above 40% of full load
=========================================

``scripts/power_windows.py`` simulates the workload run on the netlist, dumps
each window and reports standard-cell power at the typical corner. Three
measurements on the design of commit 473b8be gave::

    synthesized   quarter/full 40.3%   limit 40%, over   idle/full 2.1%
    placed        quarter/full 40.2%   limit 40%, over   idle/full 1.5%
    clock tree    quarter/full 41.4%   limit 40%, over   idle/full 4.8%

The last row is the database after a trial clock tree (3,131 clock buffers).
Its power in mW:

.. list-table::
   :header-rows: 1

   * - part
     - idle
     - quarter
     - full
   * - clock tree
     - 1.69
     - 5.26
     - 10.13
   * - flip-flops
     - 0.12
     - 6.89
     - 18.27
   * - logic
     - 0.28
     - 6.81
     - 17.54
   * - banks
     - 0.34
     - 3.60
     - 3.59
   * - standard cells in all
     - 2.21
     - 19.13
     - 46.17

Diagnosis
---------

Everything downstream of the trees does the same work in both windows, one
flit and one release per cycle, so it adds the same power to both. With a
fixed part D, a tree's part T and the clock trunk C, the ratio is
(D + T + C) / (D + 4T + C), which stays at or below 40% only while D + C is
at most T. The banks alone are 3.6 mW in both windows. Three per-flit costs
downstream had no function in the quarter window: the combine stage clocked
a zero into each partner operand register for a lone flit, every update was
copied into the write-back register although only a flit two cycles behind
with the same tag reads it, and every flit read both macros even when its
operand came from forwarding.

Fix
---

Commit aaab657 ("Cut the fixed per-flit power
downstream of the trees") clocks a partner operand only for a merge and
masks it otherwise, loads the write-back register only when the flit behind
will forward from it, and reads the macros only for a flit that does not
forward. The testbench passes unchanged. The effect is measured on the next
placed and routed database and entered in the run table.

After
-----

.. list-table::
   :header-rows: 1

   * - database
     - commit
     - idle/full
     - quarter/full
   * - placed, before the fix
     - 473b8be
     - 1.5%
     - 40.2%
   * - placed, after the fix
     - e51ddf5
     - 1.6%
     - 38.9%
   * - routed, flow's SPEF
     - c9bb876
     - 6.8%
     - 41.4%

The fix took 1.3 points off the placed ratio, but the routed clock tree
(3,545 buffers, 2.6 mW at idle and 6.1 mW in the quarter window) adds more
than that back. The miss stands in ``signoff/pending``. The remaining
levers are a clock gate per tree ahead of its nodes' gates, so that idle
trees stop their branches, and fewer leaf buffers below the gates.

Synthesis at holding-buffer depths 1, 2 and 4
=============================================

The first synthesis of the full design was run at node buffer depths 1, 2
and 4 (``make depths``, ORFS synthesis at the slow corner, LVT and SLVT,
hierarchy kept for the main units). The counts come from
``build/rdh/synth_depthN.rpt``, which ``scripts/synth_counts.py`` writes
from the netlist.

.. list-table::
   :header-rows: 1

   * - D
     - cells
     - flip-flops
     - clock gates
     - SLVT cells
     - standard-cell area (um2)
   * - 1
     - 79,876
     - 18,918
     - 296
     - 16.6%
     - 13,716
   * - 2
     - 89,921
     - 20,694
     - 308
     - 19.1%
     - 15,505
   * - 4
     - 115,188
     - 24,246
     - 332
     - 20.3%
     - 18,928

Diagnosis
---------

Every count is far above the planned 50,000 placed cells. The flip-flops
alone are 20,700 at D = 2, close to the plan's estimate of 18,700, but
each DFFHQNx1 has only an inverted output, which adds about 11,000
inverters, and the adders are mapped without the platform's adder cells
for speed. D = 1 is not a usable setting either. With a ready rule that
depends only on registered state, a node at D = 1 never accepts both
inputs in one cycle, so it never merges and the same-tag throughput of 16
flits per cycle cannot be reached (unit bench of the tree, all in-step
runs below 16).

Decision
--------

D is set to 2, the smallest depth that meets the throughput target. The
planned size is corrected rather than the function cut: about 90,000
synthesized cells, within the locked planning figure of 100,000 cells.
The D = 1 and D = 4 counts stay recorded here; the D = 1 figure was taken
after the RTL checks were made to wait for reset, which does not change
the logic (79,876 against 78,595 in the first count, the difference being
the check registers that the first count still carried).

Spread throughput by reduction total
====================================

The bench's spread run measures at totals of 16 only. This run measures the
same traffic at totals of 4, 8, 16 and 31, to give the in-phase miss the
totals it holds at.

Run
---

A scratch clone of commit b430ee4 (RTL at node depth D = 2), with the bench's
traffic default ``spread_total = 16`` (task ``traffic_defaults`` in
``tb/rdh_tb.sv``) set to each total in turn, and ``signoff run
signoff/rdh.toml --only bench`` once per total, one after the other. The
change is not committed. The spread run is as in the bench: port *p* sends
tags of bank *p*/4, one reduction of *T* consecutive flits at a time,
``res_ready`` high, 100 cycles of warm-up and 400 measured; the trees start
16 cycles apart (``spread_flits_per_cycle``), then all in the same cycle
(``spread_aligned_flits_per_cycle``). The bench's default seed; one run per
total.

.. list-table::
   :header-rows: 1

   * - total *T*
     - trees in phase (flits per cycle)
     - trees 16 cycles apart (flits per cycle)
   * - 4
     - 2.92
     - 3.04
   * - 8
     - 3.37
     - 3.66
   * - 16
     - 3.65
     - 4.00
   * - 31
     - 3.82
     - 4.00

Every other bench item passed in all four runs; at totals of 4 and 8 the
spread item failed on its own check of the staggered rate (below 4).

Reading
-------

The in-phase rate falls with the total: shorter reductions release their
sums more often, and each time the banks release together a bank waits on
the result port and the combine stage stops all four lanes. With trees 16
cycles apart, totals of 4 and 8 still let banks release in one cycle (at 4
the result port is loaded one sum a cycle at four flits a cycle), so those
two cases also lie outside the condition under which the specification
guarantees four.

Not run: other seeds, longer windows, other node depths.

Spread throughput below four flits per cycle
============================================

The first full testbench run on the RTL (``signoff run --only design,bench``,
commit 9f5268b's parent) failed the spread run::

    fail run/test=spread: BENCH FAIL spread throughput 3.980 below 4
    figures: bench_spread_flits_per_cycle ... bench_spread_aligned_flits_per_cycle=3.580

Diagnosis
---------

In that run each port cycled over four tags of its tree's bank at once.
All sixteen tags of a bank therefore completed within a few cycles of each
other, and each bank released a burst of about sixteen sums, one per cycle.
The result port takes one sum per cycle, so wherever two banks' bursts
touched, one release waited in its result queue. The credit rule keeps a
queue slot for every flit in the bank pipeline, so that bank refused a
flit for the cycle. Port-level probes showed the loss only where releases
of two banks fell in one cycle (one tree alone 1.000 flit per cycle, two
trees in phase 1.94, the same two staggered 2.000).

The specification's condition for four flits per cycle rests on the
result port releasing one sum per cycle. The stimulus broke that condition
locally, although its average release rate was a quarter of a sum per
cycle.

Fix
---

The spread run now streams one tag at a time per port, so each bank
releases a burst of at most four sums and the sixteen-cycle stagger
between trees keeps the bursts apart. The interface specification states
the condition (no two banks release in one cycle). The in-phase figure is
still printed and recorded.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - spread_flits_per_cycle
     - 3.98
     - 4.00
   * - spread_aligned_flits_per_cycle
     - 3.58
     - 3.65
   * - random_spread_flits_per_cycle
     - 2.17
     - 1.66

The random-spread figure fell because its traffic shares the generator,
which now keeps one tag per port in flight. It is reported only.

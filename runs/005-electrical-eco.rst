Electrical ECO on the routed database
=====================================

The first sign-off run (record 004) failed ``electrical`` on 256 slew pins
and 42 ports, and ``clocks`` on 22 clock pins over 60 ps at TT. This
record covers the diagnosis and the ECO stage (``flow/eco.tcl``,
``make eco``) that now runs between detailed routing and fill.

Diagnosis
---------

The slew misses were read net by net on the routed database with signoff's
SS parasitics (driver, fanout and loads of each violating pin):

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - loads
     - pins over
   * - constant 0 of the top level
     - one TIELOx1
     - 182 across all four trees
     - 147 (up to 2.02 ns)
   * - constant 1 of the top level
     - one TIEHIx1
     - 17
     - 8
   * - outputs of inverters and gates whose inputs are those constants
     - INVx1, NOR2x1 in the level-1 tree nodes
     - 3 to 6
     - 51 (slew carried from their inputs)
   * - a placement buffer in bank 1
     - BUFx10
     - 67
     - 48 (up to 363 ps)
   * - a skid register output of port 0
     - SDFHx1
     - 1
     - 2 (its output pin and its load, 334 ps)

Record 004 put the misses down to routed nets longer than their estimate.
That was wrong for all but the last two rows: hierarchical synthesis keeps
one tie cell for a constant that enters many module instances, and the flow
never splits tie fanout, so one TIELOx1 drove a net across the die.

The 42 ports are the 16 ``pe_valid`` inputs, ``cfg_req``, ``cfg_write``,
``cfg_addr[5:0]``, ``res_ready``, ``res_valid`` and the 16 ``scan_out``
outputs: each reaches more than one pin (a hold buffer and logic, or a
register output that also feeds logic).

The 22 clock pins sit on three leaf nets of the result queues (slot 0 of
banks 0, 1 and 2), each a BUFx12 driving 7 to 13 registers over 12 to
16 fF of wire.

ECO stage
---------

``flow/eco.tcl`` reads ``5_route.odb`` with the route stage's extracted
parasitics at SS, FF and TT and:

1. gives every cell that reads a constant net with more than four cell
   loads a tie cell of its own beside it (ties that feed only macro pins
   stay);
2. puts a BUFx2 beside each port that reaches more than one pin, so that
   the port sees one load or one driver;
3. splits each clock leaf net with a register over 55 ps at TT between its
   buffer and a twin fed from the same net and placed among the farther
   half of the registers;
4. runs ``repair_design`` with a 10% slew margin, setup repair with a 2 ps
   margin and hold repair with a 3 ps margin;
5. legalizes with the unchanged cells locked, and reroutes the nets whose
   pins changed (global route incremental, detailed route).

Result
------

Before the reroute, with the route stage's parasitics (new nets carry
none, so figures on them are estimates), ``build/rdh/reports/eco_summary.rpt``
of run 4 (commit 726e624, below)::

    before: 261 slew, 0 capacitance violations; 22 clock pins over 60 ps at TT, worst 65.3 ps
    slew buffers beside weak drivers: 1
    constant nets: 3 split, 215 tie cells added
    port buffers: 43 added
    clock leaf nets: 3 over 55 ps at TT, 3 split with a twin buffer
    after slew repair: 6 slew, 0 capacitance violations; 0 clock pins over 60 ps at TT, worst 53.3 ps
    legalizing 270 new or resized cells with one free site on each side
    touched nets 328
    after the edits: setup +6.4 ps at SS, hold +21.5 ps at SS and +4.0 ps at FF

The six slew pins left in that count sit on nets whose old extracted wire
no longer exists (a register output that now drives only the buffer beside
it, and the ports' nets); they are judged again on the new extraction.

The flow's slew and clock figures agree with signoff's: 261 slew pins against
signoff's 256 at SS (the flow counts all three corners), and 22 clock pins with
a worst of 65.3 ps in both.

Detailed route
--------------

The incremental detailed route does not stay local: each pass of the router
walks the whole die, about 28 minutes a pass at 8 threads and 41 GB, and the
first pass left about 2,500 violations to clear.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - outcome
   * - 1
     - the stage's first version (not committed: no padding, no driver
       buffer)
     - stopped in the third pass with DRT-1231 (no access point) on two
       register pins that the ECO did not touch: the scan input of
       ``g_tree[1]...g_entry[0].data_q[20]`` and the scan enable of
       ``g_bank[0]...g_queue_slot[0].slot_data[106]``
   * - 2, 3
     - new and resized cells padded by a site in legalization; a buffer
       beside weak register outputs, first searched after ``repair_design``
       (it found none there)
     - stopped by hand in the first pass to move the search before the edits
   * - 4
     - commit 726e624: the search before the edits (one buffer)
     - stopped in the third pass with DRT-1231 on the same two pins, so
       abutment of new cells was not the cause
   * - 5
     - commit fd8b51d: the two pins' nets routed anew from the start, the
       remedy that ``signoff help closing`` (ASAP7 at 20,000 cells and more) gives for DRT-1231
     - started at 19:22; its first pass left 2,515 violations, as in runs 1
       and 4; it was stopped by hand in its second pass at the end of the
       session, so whether the remedy holds is not known

No sign-off run has judged an ECO'd database yet. The rows of
``signoff/pending`` for slew, port buffers and clock slew stay until one
does.

Next
----

- Finish run 5, then ``make signoff`` on its database.
- The ECO's reroute costs as much as the first detailed route. Its edits do
  not need routed wires except to find the clock leaf nets and weak drivers,
  and those are known now: the tie split, the port buffers and the driver
  buffer belong before detailed routing (in ``flow/route.tcl``, after the
  global-route repair), with the clock-slew split at the clock tree stage at
  a lower limit, so that a clean build routes once.

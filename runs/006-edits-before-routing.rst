Electrical edits ahead of routing, and a clean-checkout sign-off run
===================================================================

The ECO of record 005 mended the electrical misses on the routed database,
but its reroute walked the whole die (about 28 minutes a pass, 41 GB) and
stopped twice with DRT-1231. This record covers the move of those edits
ahead of routing (``flow/edits.tcl``, ``make edits``, between the clock
tree and the route stage), the diagnosis of the clock leaf misses, and the
first ``make signoff`` from a clean checkout.

Edits stage
-----------

``flow/edits.tcl`` reads ``4_cts.odb``, routes globally as the route stage
does, and with the procedures of ``flow/electrical.tcl``:

1. gives every cell that reads a constant net with more than four cell loads
   a tie cell of its own beside it;
2. puts a BUFx2 beside each port that reaches more than one pin;
3. splits each clock leaf net with a register clock pin over 50 ps at TT on
   global route parasitics between its buffer and a twin;
4. legalizes and writes ``5_0_edits.odb``.

The route stage starts a fresh session from that database. The edits first
stood inside the route stage, after its global route, and the resizer then
refused the repair that followed them with ``[ERROR EST-0104] inconsistent
parasitics state``: the parasitics estimator marks the nets of edits made
outside the resizer as invalid, and no command clears them before repair.

The route stage now repairs slew with a 20% margin (``repair_design
-slew_margin 20``), for nets that the global route estimate reads under the
limit and extraction over it (the placement buffer with 67 loads and the
register output on a long wire of record 005).

The ECO stage (``make eco``) checks the routed database on the route stage's
extraction and passes it on unchanged where no limit is missed. Where one
is, it reports the misses, and edits and reroutes only with
``ECO_REROUTE=1`` (about two hours); otherwise the database passes on for
sign-off to judge and list.

Trial at global route
---------------------

Both stages ran on the clock-tree database of record 004's build, at
6 threads (the flow pins 8), with the route stage stopped after its global
route (``ROUTE_STOP=grt``). ``edits_summary.rpt`` and
``route_summary.rpt``::

    global route, before the edits: 345 slew, 0 capacitance violations;
      clock pins at TT: 31 over 60 ps, 112 over 50 ps, worst 81.0 ps
    constant nets: 3 split, 215 tie cells added
    port buffers: 43 added
    clock leaf nets with a pin over 50 ps at TT: 13; 13 split with a twin buffer
    (route stage, fresh global route)
    global route: 210 slew, 0 capacitance violations;
      clock pins at TT: 38 over 60 ps, 56 over 50 ps, worst 78.0 ps
    global route after repair: setup +1.8 ps SS, hold +23.7 ps SS, +9.7 ps FF
    global route after repair: 0 slew, 0 capacitance violations;
      clock pins at TT: 38 over 60 ps, 56 over 50 ps, worst 78.0 ps

The slew repair with its margin clears every slew pin in the flow's
estimate, and timing stays met. The twin buffers do not lower the global
route estimate of the clock pins: it reads 38 pins over 60 ps after them
against 31 before, on a fresh global route.

Clock leaf diagnosis
--------------------

On record 004's routed database with its extraction at TT, the slowest
leaf net (``clknet_4_4__leaf_...g_bank[0]...g_queue_slot[0].slot_clk``, a
BUFx12 with 11 registers) has 15.7 ps at its buffer's output and 65.3 ps at
its farthest register: the slew is lost on the wire, not in the buffers
above it (the clock gate reads 16.0 ps, the two buffers below it 20.2 and
8.9 ps). The net's routed wire is 82 um long for a half-perimeter of
32 um, 53 um of it on M3. A tree leaf net of 12 registers and a 39 um
half-perimeter has 45 um of wire, 34 um of it on M4 to M6, and reads
36.2 ps.

The route stage sets the clock layers to M4 to M6, but the global router
keeps that range off clock nets that reach register pins (in OpenROAD's
global router a clock net with a leaf pin counts as a signal for its layer
range), so leaf nets are routed as signals from M2 up. In the trial's global route, the guide boxes
of the 3,872 clock nets lie on M1 27,242, M2 39,245, M3 25,114, M4 12,195,
M5 3,750 and M6 124 (against 12,629, 17,988, 12,545, 3,880, 608 and 133 for
5,000 signal nets): the leaf wires share the signals' crowded lower layers
and detour there.

Next: a wide non-default rule on the leaf nets (double width, as the
tree's root nets already have double spacing), or a layer range of their
own, so that leaf wires keep to low-resistance layers; the twin split then
becomes unnecessary.

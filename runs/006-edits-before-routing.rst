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

Clean-checkout sign-off run
---------------------------

``make signoff`` ran from a fresh clone of commit 165a179 (started
22:12, detailed route 23:35 to 01:40, ``signoff run`` from 01:53), at
8 threads. Its databases up to ``5_0_edits.odb`` came out byte for byte the
size of the trial's, and its route stage gave the trial's global-route
figures to the digit.

Route stage (``route_summary.rpt``)::

    detailed route violations 0
    antenna violations 0
    detailed route, extracted: setup +5.3 ps SS, hold +20.5 ps SS, -0.9 ps FF
    detailed route, extracted: 0 slew, 0 capacitance violations;
      clock pins at TT: 11 over 60 ps, 46 over 50 ps, worst 62.7 ps

The ECO stage found no tie net and no port to mend, and 11 clock pins over
60 ps, and passed the database on without a reroute (``ECO_REROUTE`` not
set).

The sign-off run ended at 03:01 with::

    SIGNOFF FAIL rdh (not signed off): 16 passed; failed: gatesim, equiv,
      rtl, structure, crossings, power, ir, parasitics, slack, electrical,
      record; open: clocks; not applicable: lock, frozen, antenna, rebuilt,
      levels, faults

Its lines::

    ERROR rtl, structure, crossings, equiv, power, ir, gatesim (1 of 12 items)
            yosys: Cannot add cell `\eco_clock_twin_0_' because a signal
            with the same name was already created
    PASS  size, design, bench, placement, coverage, grid, mutants, lvs, drc,
          macros, corners, exceptions, constrained, sdc, goals
    PASS  routing      6 of 6 items passed, 4244 s
    OPEN  clocks       14 of 16: slew/func/TT and slew/shift/TT 62.675 ps
          (at most 60), g_bank[1].u_bank/g_queue_slot[3].slot_data[101]/CLK;
          11 of 20698 pins over
    FAIL  record       pending/*: nothing fails under the pending row
          rdh:record: remove the row (26 figures were written to
          runs/signoff.csv)
    FAIL  parasitics  113 of 116231 loaded nets have no or partial
          parasitics: eco_tie_17_, eco_tie_2_, ...
    FAIL  electrical  12 of 14: pending/slew/*: nothing fails under the
          pending row: remove the row; port_buffers: 2 ports meet logic with
          no buffer or pad between: cfg_rst_n, rst_n
    FAIL  slack       34 of 36: hold/func/FF and hold/shift/FF -0.000881 ns,
          g_bank[2].u_bank/update_sum[33] to
          g_bank[2].u_bank/u_sram_low/u_macro/wdata_in[33]; 2 of 42337
          endpoints miss, by 0.001661 ns in all

The project's own checks beside it: ``xprop`` passed; the scan shift and
power checks could not run (Verilator: "Instance has the same name as
variable: 'eco_tie_131_'"), and the floorplan check failed on 2,883 scan
enable pins "not driven by scan_en".

Diagnosis and fixes:

- The edits named each new tie cell and clock twin like its net. A Verilog
  netlist cannot hold both, so every netlist reader stopped (the seven
  ERROR checks and two own checks). The 113 parasitics misses are tie nets
  of that kind: each of the 215 tie nets has routed wire in the database,
  and the check passes once they are renamed (below). The output port buffers moved
  ``res_valid`` and ``scan_out[14]`` onto new nets and left the port's name
  on the logic's net, so the netlist had two nets of that name (structure:
  two drivers and a loop through the buffer, seen once the first fault was
  mended). Commit 59a7338 names new nets apart and keeps an output port on
  its own net in the edits, and ``flow/finish.tcl`` renames such nets on a
  routed database (228 and 17 here).
- ``rst_n`` and ``cfg_rst_n`` reach only their synchronizer's first stage.
  The edits buffered ports that reach more than one pin, the 42 of record
  004; in that build hold buffers stood behind the two reset inputs, and
  here none did. The edits now buffer a port whose single pin is on a
  cell other than a buffer (commit 59a7338, not yet built).
- The floorplan check traced the scan enable through at most 30 buffers,
  a bound meant only to stop a loop. Port 6's flops are 31 buffers from
  ``scan_en``: a chain of 29 BUFx16f and a BUFx12f that ``repair_design``
  strung (its ``load_slew`` and ``wire`` buffers), and the port buffer. The
  bound is now 200. The 30-deep chain on the scan enable is a weakness of
  the slew repair and stands as found.
- The hold miss (-0.9 ps at FF, two bits of bank 2's write data into a
  macro) comes from the route stage's hold repair, which ran with a 10 ps
  margin on global route parasitics; extraction took 10.6 ps off it. Its
  repair on the routed database needs the ECO's reroute.

Check of the fixes on the same layout
-------------------------------------

``flow/finish.tcl`` of commit 59a7338 ran on the clean run's
``5_eco.odb`` into a scratch folder, and ``signoff run signoff/rdh.toml -D
stage=6_named --only rtl,structure,crossings,equiv,gatesim,power,ir,
parasitics,electrical,slack`` judged that database (the GDS is the clean
run's; names do not reach it)::

    PASS  structure, crossings, equiv, rtl, gatesim (22 of 22), power,
          parasitics (3 of 3), ir
    FAIL  electrical  12 of 14 (the stale slew row and the two reset ports)
    FAIL  slack       34 of 36 (the hold miss above)
    ir drop/VDD 0.56457 %, ir drop/VSS 0.59571 % (at most 2)
    power total 43.85 mW on the run test=workload, mode func, corner TT

The floorplan and scan check with the bound of 200 passes on that
database.

The power windows on that database (``scripts/power_windows.py`` with the
scratch finish's SPEF): idle 3.18, quarter 19.51, spread quarter 28.36 and
full 47.10 mW of standard cells; idle/full 6.7% (at most 15%),
quarter/full 41.4% (at most 40%, missed), flip-flops behind clock gates
99.8%, SLVT cells 12.2% of 113,385. The scan shift simulation passes.

Outcome
-------

Against the first sign-off run (record 004): slew pins 256 to 0, ports
without a buffer 42 to 2, clock pins over 60 ps 22 to 11 (worst 65.3 to
62.7 ps), setup at SS +0.6 to +5.3 ps in the flow's extraction, one
detailed route instead of two. New: a hold miss of 0.9 ps at FF.
``runs/signoff.csv`` holds the run's figures; the checks that could not
read the netlist wrote none. The views (LEF, Liberty at SS and FF, netlist,
SPEF, SDC, pin order) were built by the run; they are not committed, since
the next build (with the reset port buffers) changes the layout.

Next: a clean ``make signoff`` of commit 59a7338 or later; leaf clock
nets on a wide rule or their own layers; hold margin for the macro write
data at the route stage.

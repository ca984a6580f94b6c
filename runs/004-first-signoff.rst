First full sign-off run on the routed design
============================================

``signoff run signoff/rdh.toml`` ran on the routed frozen design (RTL at
e51ddf5, flow at 11db628, database ``build/rdh/6_final.odb`` built by
``make finish``). The tool's lines for the checks that had finished when this
record was written::

    PASS  size, structure, design, bench, placement, coverage, crossings
    PASS  equiv, rtl, mutants, lvs, grid, gatesim, power, macros, drc
    PASS  parasitics, slack (36 of 36 items), corners, ir
    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 256 pins over; worst g_tree[3].u_tree.g_pair[1].u_node/_4912_/A1 2.018 ns (at most 0.32)
            fail port_buffers: 42 ports meet logic with no buffer or pad between: cfg_addr[0] ...
    note: survivor 93 (control): rtl/rdh_tree_node.sv:111 ... in the logic of ... a_ready
    ir: Percentage drop 0.56 % (VDD), 0.60 % (VSS) at 43.8 mW, fed at the M8 crossings

Setup and hold pass in both modes at every corner with signoff's own
extraction. DRC ran on 80 of the die's 400 windows, as the tool draws them,
and LVS traced metal to the cells' pins (the kit has no device-level LVS
deck). The macros are black boxes taken as their LEF pins in both.

Diagnosis
---------

The slew misses sit on nets inside the level-1 tree nodes of every tree
and in bank 1 (grouped by instance from ``timing/func/SS/max_slew.rpt``).
The flow repaired slew and capacitance with ``repair_design`` only after
global routing, on estimated parasitics; the detailed routes of these nets
came out longer than the estimate, and nothing repaired them on the routed
database. The port misses are ports whose first cell is logic, because the
flow inserts no port buffers.

Next
----

Both are ECO work on the routed database: ``repair_design`` with signoff's
parasitics, and ``buffer_ports`` (or ``insert_buffer`` per port) before an
incremental route. Both rows stand in ``signoff/pending`` until then.

Verdict
-------

The run ended after 75 minutes with::

    SIGNOFF FAIL rdh (not signed off): 26 passed; failed: clocks, electrical, record

``clocks`` failed on 22 of 20,698 clock pins over 60 ps at TT (worst
65.3 ps, in bank 0's result queue), and ``record`` because
``runs/signoff.csv`` has no row yet. ``sdc``, ``constrained``,
``exceptions``, ``routing`` and ``goals`` passed. Each miss stands in
``signoff/pending``.

==============================
Amethyst-RDH Integration Notes
==============================

The reduction hub ``rdh`` is delivered as one flat hard macro of the ASAP7 kit
with a core clock of 1.0 GHz. It uses M1 to M7 and leaves M8 and M9 to the
top, which routes over the block on reserved M7 tracks and brings the supply
down from M8. The function and the ports are described in *Amethyst-RDH
Specification* and *Amethyst-RDH Interface*. The outline, pin, track and
strap figures below are from the closure build (a fresh clone of commit
d31d780, ``make signoff``, runs/010), whose outline is the one fixed at RTL
freeze.

Outline
=======

The block is a rectangle of 192.294 x 192.240 µm with its origin at the
lower left corner. The core lies 2.160 µm inside each edge, from
(2.160, 2.160) to (190.134, 190.080) µm. This is the outline fixed at RTL
freeze. The release 1.0 build was 192.564 x 192.510 µm, since its floorplan
sized the core from the synthesized area, which the merge-tree clock gates
grew; the floorplan stage now fixes the core at the frozen size.

The block is placed in orientation R0, with its origin at an x that is a
multiple of 0.192 µm and a y that is a multiple of 0.048 µm. The reserved M7
tracks then fall on the top's M7 tracks (0.064 µm pitch) and the pins on the
top's M4 and M5 tracks (0.048 µm pitch).

Pins
====

The signal pins sit on M4 on the west and east edges and on M5 on the south
and north edges, each on a track of its layer. A pin is 0.024 µm wide and
reaches 0.192 µm into the block from the edge. Each bus runs from its lowest
bit to its highest in the direction given.

.. list-table::
   :header-rows: 1
   :widths: 9 7 56 10 18

   * - Edge
     - Layer
     - Pins in order
     - Count
     - Pin centres (µm)
   * - west
     - M4
     - PE ports 0 to 7 from north to south. Within port *p*, from north:
       ``pe_valid``, ``pe_ready``, then the port's bits of ``pe_tag``
       (9\ *p* to 9\ *p*\ +8), ``pe_count`` (5\ *p* to 5\ *p*\ +4) and
       ``pe_data`` (128\ *p* to 128\ *p*\ +127). The 144 pins of a port are
       0.096 µm apart and centred on its eighth of the core edge.
     - 1,152
     - port 0 at y = 185.196 to 171.468, port 7 at 20.748 to 7.020
   * - south
     - M5
     - PE ports 8 to 15 from west to east, each in the same order from west.
     - 1,152
     - port 8 at x = 7.068 to 20.796, port 15 at 171.516 to 185.244
   * - east
     - M4
     - ``res_valid``, ``res_ready``, ``res_tag`` and ``res_data`` from north
       to south, 0.672 µm apart.
     - 139
     - y = 142.476 to 49.740
   * - north
     - M5
     - From west: ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_write``,
       ``cfg_addr``, ``cfg_wdata``, ``cfg_ack`` and ``cfg_rdata``, 0.192 µm
       apart. Then ``rst_n`` and ``clk``. Then
       ``scan_en``, ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]`` and so on
       to ``scan_out[15]``, 0.192 µm apart.
     - 110
     - register port x = 79.740 to 93.948, ``rst_n`` 95.964, ``clk``
       96.348, scan 98.316 to 104.460

``make views`` writes the pin order of the final layout to
``build/rdh/views/rdh_pin_order.txt``. After a header line it has one line per
signal pin (edge, index along the edge, pin, layer, x and y in µm), edge by
edge in the order west, south, east, north. The west and east edges are listed
from north to south and the south and north edges from west to east. The
supply pins are not listed.

Reserved M7 tracks
==================

The top owns every third M7 track over the whole block, at
x = 0.016 + 0.192 j µm from the block origin (j = 0 to 1,001, which gives
1,002 tracks across the outline; the release 1.0 outline had 1,003). These are the kit's M7 tracks
k = 0, 3, 6 and so on at the 0.064 µm pitch. In the layout an obstruction of the track's wire
width covers each reserved track over the full height of the die, so the
block's router and fill keep their spacing from it and no block metal lies on
it.

The LEF abstract leaves a column free along each reserved track, the wire plus
the M7 spacing of 0.032 µm on each side, and the same around each supply pin.
The rest of M7 is obstructed, so the top can route on M7 over the block only on
the reserved tracks. The block has no metal on M8 or M9.

Density and congestion
----------------------

The pictures show where the block is full, which matters for the top's
routing over it and for any later change. They are from the release 1.2
build (runs/015) and are made by ``make image``: placement density of the routed design before
filler cells on a 4 µm grid, and the congestion of the route stage's global
route after repair, gcell by gcell, against the capacity that remains after
the stage's layer adjustments.

.. image:: images/rdh_density.png
   :width: 45%

.. image:: images/rdh_congestion.png
   :width: 45%

Density bands are under 40%, 40 to 55%, 55 to 70%, 70 to 85% and above 85%
(blue, light blue, green, yellow, orange); the macros count as full. Congestion
bands are under 50%, 50 to 70%, 70 to 85%, 85 to 100% and full. In the release
1.1 build 7.3% of the density grid is above 85% (10% in the closure build),
and 10.0% of the gcells are above 85% of their capacity and 1.3% full (8.7%
and 1.2%), mostly over the macro columns, where M4 to M6 pass over the
macros. The global route has no overflow.

Supply
======

The supply pins ``VDD`` and ``VSS`` are the block's M7 straps. Each is a
minimum-width wire of 0.032 µm over the full core height, centred midway
between two reserved tracks, so it keeps 0.064 µm from the reserved wire on
each side. M7 allows no width between 0.032 µm and 0.160 µm, and a wider strap
would cover a reserved track. The straps alternate between the nets 1.344 µm
apart (seven reserved pitches), so each net repeats every 2.688 µm (14 reserved
pitches). The centre lines are at

* x = 3.376 + 2.688 n µm for ``VSS``, and
* x = 4.720 + 2.688 n µm for ``VDD``,

70 ``VSS`` and 69 ``VDD`` straps across the core. Below them the block's grid
has M5 and M6 straps and M1 and M2 rails, and M5 straps over each macro reach
its M4 supply bars.

The top joins the pins from M8 straps, which run east to west and therefore
cross every M7 pin. The M8 pitch sets the interval between feed points along
each pin. The top's M8 straps must repeat at most every 13.44 µm for each net
(168 M8 tracks), with ``VDD`` and ``VSS`` 6.72 µm apart, and the first ``VSS``
strap at most 6.72 µm above the block's lower edge. The block's static IR-drop
analysis takes its feed points where M8 straps at exactly this pitch cross the
M7 pins, so a denser top grid only lowers the drop.

The block's share of the chip's IR-drop budget is 2% of the supply on each
rail, counted from its M7 pins. The drop in the top's grid down to those pins
adds to it.

Clocks
======

``clk`` (1.0 ns) and ``cfg_clk`` (4.0 ns, asynchronous to ``clk``) enter on the
north edge. ``clk`` drives a balanced tree with the clock gates as
intermediate levels and a buffer beside each macro clock pin. ``cfg_clk``
drives a small separate tree for the register block.

The port budgets of the block's constraints (*Amethyst-RDH Specification*,
section Constraints) count from the mean clock arrival at the block's
registers, not from the clock pins, so the insertion delay of the block's
tree does not eat them. The top meets them when its registers on each
interface see the clock at the same time as the block's registers, that is,
when the clock reaches the block's clock pin earlier than those registers by
the insertion delay below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Insertion delay, clock pin to mean register arrival
     - SS
     - FF
   * - ``clk`` (20,643 registers)
     - 344.8 ps (197.2 to 405.2)
     - 201.1 ps (118.2 to 238.6)
   * - ``cfg_clk`` (63 registers)
     - 116.7 ps (44.9 to 132.9)
     - 64.4 ps (25.8 to 73.3)
   * - ``clk``, early mean (hold)
     - 294.5 ps
     - 173.7 ps
   * - ``cfg_clk``, early mean (hold)
     - 96.2 ps
     - 54.2 ps

The figures are taken from the routed design with its extraction, one corner
loaded at a time and without the ports' driving cells, as the Liberty models
see them. ``make views`` writes them to ``build/rdh/views/rdh_SS_latency.txt``
and ``rdh_FF_latency.txt``; the ones above come from the release 1.2 build
(runs/015), after its ECO, whose threshold-voltage swaps touched no clock
cell. The spread from the earliest to the latest register is wider than in
the closure build (324.9 to 388.7 ps at SS there); since runs/011 the branch
balance leaves the synchronizers' flip-flops on the trunk, ahead of the
gated branches.

Port timing
-----------

With these arrivals the plain budgets of ``views/rdh_integration.sdc`` are,
in ps from the clock edge at the block's clock pin (release 1.2 build):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - late (setup, SS)
     - early (hold, FF)
   * - ``pe_*`` inputs
     - input delay at most 794.8
     - input delay at least 173.7
   * - ``pe_ready``
     - output delay 105.2
     - output delay -173.7
   * - ``res_*`` outputs
     - output delay 155.2
     - output delay -173.7
   * - ``res_ready``
     - input delay at most 844.8
     - input delay at least 173.7
   * - ``cfg_*`` inputs
     - input delay at most 1716.7
     - input delay at least 54.2
   * - ``cfg_ack``, ``cfg_rdata``
     - output delay 1483.3
     - output delay -54.2

Each is the specification's budget (PE 450 ps, result 500 ps, register
1.6 ns of their clock's period) moved by the mean register arrival above.
Sign-off timed the block against the same budgets in both modes and at both
corners, with setup +5.53 ps at SS and hold +5.29 ps at FF as its worst
(release 1.2 build, runs/015; +5.40 and +5.26 ps in release 1.1).

Resets
======

``rst_n`` resets the core and ``cfg_rst_n`` the configuration domain. Both are
active low and asynchronous, and each passes through its own reset
synchronizer, so the top needs no timing relation between a reset and either
clock. Each reset must be held low for at least 32 ``clk`` cycles and at least
8 ``cfg_clk`` cycles, with both clocks running.

A core reset alone holds ``pe_ready`` and ``res_valid`` low, abandons every
unfinished reduction and every result not yet transferred, and clears the
counters and error bits. The register port keeps working, STATUS bit 0 reads 1,
and reads of the core registers return 0. The PEs must withdraw their pending
flits before ``rst_n`` is released and restart the abandoned reductions.

A configuration reset alone holds ``cfg_ack`` low and returns the registers to
their reset values (PORT_ENABLE 0xFFFF). The core keeps running, and its error
bits and counters survive.

The block accepts the two releases in either order. The top should release
``cfg_rst_n`` first and ``rst_n`` after it, so that software can set
PORT_ENABLE before the PEs start. Software then reads STATUS until bit 0 is 0
before it relies on ERROR, FLITS, RESULTS or OPEN_TAGS.

Hand-off views
==============

The views are built from the final database. Their targets are defined in
``flow/backend.mk``, and each rebuilds the stages before it when their inputs
have changed.

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - View
     - File under ``build/rdh/``
     - Target
     - Content
   * - GDS
     - ``6_final.gds``
     - ``make finish``
     - Layout with fill, with the macros as empty cells (below).
   * - LEF
     - ``views/rdh.lef``
     - ``make views``
     - Abstract with the pins, the outline and the M7 columns described
       above.
   * - Liberty, SS
     - ``views/rdh_SS.lib``
     - ``make views``
     - Timing model of mode ``func`` at SS.
   * - Liberty, FF
     - ``views/rdh_FF.lib``
     - ``make views``
     - Timing model of mode ``func`` at FF.
   * - netlist
     - ``views/rdh.v``
     - ``make views``
     - Final netlist without fillers and taps, with the scan chains.
   * - SPEF
     - ``views/rdh.spef``
     - ``make views``
     - One extraction with the kit's rules, used at both corners.
   * - SDC
     - ``views/rdh_func.sdc``, ``views/rdh_shift.sdc``
     - ``make views``
     - Constraints of the two modes.
   * - pin order
     - ``views/rdh_pin_order.txt``
     - ``make views``
     - Signal pins edge by edge, as described under Pins.
   * - insertion delay
     - ``views/rdh_SS_latency.txt``, ``views/rdh_FF_latency.txt``
     - ``make views``
     - Clock port to register clock pins, as under Clocks, with the mean early
       arrival.
   * - integration SDC
     - ``views/rdh_integration.sdc``
     - ``make views``
     - Clocks, port budgets and boundary exceptions as plain SDC (below).
   * - reserved tracks
     - ``views/rdh_reserved_m7.txt``
     - ``make views``
     - The reserved M7 tracks of the layout, read by the LEF check.

The kit has no layout of the register-file macro ``fakeregfile_128x64``, so
its eight instances are empty cells in the block's stream. The top must merge
a layout for that cell name in their place. No such layout exists in this
kit, so DRC and LVS inside the macros were not checked.

The LEF and the two Liberty models of the current layout are also committed
under ``views/`` in the repository; sign-off's ``rebuilt`` check compares
each build's files with them.

Each Liberty model is written in a session that loads only its own corner,
because with several corners loaded the fast model received the slow
clock-to-output times. The models are written from the functional constraints
without the input driving cells (``views/rdh_SS.sdc`` and
``views/rdh_FF.sdc``), since the model writer would otherwise count the
driver's delay into every arc. Both SDC files source the clock-arrival
procedures of the sign-off installation (``/opt/signoff/sdc.tcl``) to set the
port delays, so a timing run that reads them needs that file.

The top has no such file, so ``views/rdh_integration.sdc`` gives the same
constraints as plain SDC that stands alone. Each port budget that counts from
the mean register clock arrival has that arrival added as a number, the late
mean at SS for ``-max`` and the early mean at FF for ``-min``. It therefore
serves setup at SS and hold at FF, which is how the block is signed off, and it
is off by the difference of the two corners' arrivals for setup at FF or hold
at SS. Derates, driving cells and loads are left to the top. The clocks, their
uncertainties, the case analysis of ``scan_en`` and the reset and crossing
exceptions are kept with their reasons.

``make views`` ends with ``scripts/check_lef.py``, which reads the abstract and
fails where an obstruction covers a reserved M7 track or its spacing, covers a
supply pin on its layer, or lies on a layer that is not a routing layer. The
abstract keeps obstructions on routing layers only. The abstract writer also
lists the cells' implant layers, which are not obstructions to the top's
routing and are removed.

Scan
====

Full scan uses 16 chains. Chains 0 to 14 hold the ``clk`` flip-flops and chain
15 the ``cfg_clk`` flip-flops, so no chain crosses between the clocks. Chain
*i* runs from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` selects the scan
input of every flip-flop and opens every clock gate through its test enable,
and it must be held low in functional operation. Shift runs at 10 ns on both
clocks (mode ``shift``). Its constraints (``views/rdh_shift.sdc``) hold the
scan flip-flops' SE pins at 1 and time ``scan_en`` as a port of ``clk``, so
that the clock passes the gates and every scan link, chain input and path to
``scan_out`` is timed. In the closure build (runs/010) and the release 1.1
and 1.2 builds (runs/014, runs/015) the ``clk`` chains hold 1,375 or 1,376 flip-flops and chain
15 holds 63.

The chains are stitched by location after global placement. Each ``clk`` chain
runs down one vertical strip of the core and up the next, so both of its ends
lie near the scan pins on the north edge. A synchronizer's first stage never
ends a chain. The stitching (``make global_place``) writes the order to
``build/rdh/scan_chains.txt``, with a header line for each chain (number, clock, ports and length) followed by
its flip-flops from ``scan_in`` to ``scan_out``. Since release 1.1 the
clock-tree stage stitches each chain again, keeping its flip-flops and its
ends, so that each link joins flip-flops on one clock leaf where it can, and
writes the final order to ``build/rdh/scan_chains_cts.txt``.

The kit's scan flip-flop (SDFH) has only an inverted output, and the output of
each flip-flop drives the scan input of the next, so each flip-flop inverts the
data once as it shifts on. The first flip-flop of a chain loads the bit at
``scan_in`` as it is, the flip-flop at position *i* from ``scan_in`` (counting
from 0) holds it inverted *i* times, and a chain of an odd number of
flip-flops delivers the complement of the shifted sequence at ``scan_out``. A
pattern generator must model these inversions, and must take the chain
lengths from the final netlist, since they change with each placement.

Estimates and unchecked parts
=============================

The sign-off DRC checks 80 of the die's 400 windows, the sample that it draws
by default, so the rest of the die was not checked by it. On the release 1.2
build five draws (the run's own and seeds 21 to 24) covered 247 of the 400
windows, all passing; 153 windows were in none of them (runs/015; the same
windows on release 1.1, runs/014). The layout inside
the macros was not checked, since the stream holds them as empty cells (see
Hand-off views).

The macros have only a typical timing view, which the flow uses at SS and FF
with a derate of 10%. Every timing figure of a path through a macro, and the
block's slack on those paths, is therefore an estimate. The macro models carry
no power, so the static IR drop and the power figures use 1.5 mW for each
macro at 1 GHz, and they are estimates too.

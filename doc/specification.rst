==========================
Amethyst-RDH Specification
==========================

Amethyst-RDH is the partial-sum reduction hub of one group of 16 processing
elements (PEs). Each PE sends partial sums that carry the tag of the reduction
they belong to. The hub adds the partial sums of each tag lane by lane and
delivers the tag's sum on its result port once all contributors of the tag have
arrived. The block is hardened flat as one ASAP7 macro, ``rdh``, with a core
clock of 1.0 GHz. The ports, the register map and the outcome of each conflict
that can be seen at the ports are given in *Amethyst-RDH Interface*.

Function
========

Sixteen PE ports feed four merge trees of four ports each. A tree node compares
the tags on its two inputs. When they match it adds the two flits lane by lane,
and otherwise it forwards one flit and keeps the other in a small holding
buffer. A combine stage merges tree roots that carry the same tag, and a 4x4
crossbar then steers each flit by ``tag[1:0]`` to one of four accumulation
banks.

A bank keeps the running sums of its 128 tags in two 128x64 two-port SRAM
macros and the remaining contributor count of each tag in flip-flops. It
performs one read-modify-write per cycle, including back-to-back updates of one
tag. When a tag's count reaches zero the bank releases the tag and its sum into
the bank's result queue, and a round-robin arbiter moves results from the four
queues to the single result port. Control and status registers sit behind a
request/acknowledge register port on the configuration clock ``cfg_clk``.

Sums are two's complement modulo 2\ :sup:`32`, so the order in which
contributions arrive never changes a result.

Flits and tags
==============

A flit has the fields below. A PE port carries the tag, the total (on
``pe_count``) and the data. The weight exists only inside the hub and is 1 for
a flit taken from a port.

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - Field
     - Bits
     - Meaning
   * - tag
     - 9
     - Reduction identifier. ``tag[1:0]`` selects the bank and ``tag[8:2]``
       the entry, so each bank owns 128 of the 512 tags.
   * - total
     - 5
     - Number of PE contributions in the reduction, 1 to 31.
   * - weight
     - 5
     - Number of PE contributions already summed into the flit.
   * - data
     - 128
     - Four INT32 lanes, lane *l* at bits 32\ *l*\ +31 to 32\ *l*.

The internal flit is therefore 9 + 5 + 5 + 128 = 147 bits wide. A PE port has
1 + 1 + 9 + 5 + 128 = 144 pins (valid, ready, tag, total and data).

Merge rule
----------

Two flits *a* and *b* merge only when their tags are equal, their totals are
equal and weight\ :sub:`a` + weight\ :sub:`b` does not exceed the total. The
weight sum is compared in 6 bits, so it cannot wrap. A merge adds the data
lane by lane modulo 2\ :sup:`32` and adds the weights. The tree nodes and the
combine stage use the same rule. Flits with equal tags and different totals are
not merged.

Bank entries
------------

Each bank entry holds a remaining count of 5 bits in flip-flops and a 128-bit
sum in the macros. A remaining count of zero marks the entry as closed. A flit
with a given total, weight and data that reaches an entry is handled as
follows, and the first row that applies decides.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Entry
     - Condition
     - Outcome
   * - open or closed
     - total = 0
     - Zero-total error. The tag is released with the stored sum plus the data
       if the entry is open, or with the data alone if it is closed. The entry
       is closed.
   * - open
     - weight > remaining
     - Weight error. The tag is released with the stored sum plus the data,
       and the entry is closed.
   * - closed
     - weight > total
     - Weight error. The tag is released with the data alone, and the entry
       stays closed.
   * - closed
     - weight = total
     - The tag is released with the data alone, and the entry stays closed.
   * - closed
     - weight < total
     - The entry opens with remaining = total - weight and sum = data.
   * - open
     - weight = remaining
     - The tag is released with the stored sum plus the data, and the entry is
       closed.
   * - open
     - weight < remaining
     - The sum becomes the stored sum plus the data, and the remaining count
       drops by the weight.

A release places the tag and the sum in the bank's result queue. A release
caused by an error is delivered like any other result.

Protocol errors
---------------

A zero total and a weight larger than the remaining count are protocol errors.
An error sets its sticky bit in the ERROR register (bit 0 for a zero total, bit
1 for a weight error). If no error bit was set before, the offending tag is
recorded with it. The entry is released and closed as in the table above, and
traffic continues. The error bits and the tag are cleared by a core reset or by
a write of ones to ERROR.

Tag reuse
---------

A tag must not start a new reduction until the result of its previous reduction
has been transferred on the result port. A tree node cannot tell two reductions
of one tag apart and would merge their flits. The PEs guarantee this rule as
they allocate tags, and the hub does not check it.

Disagreeing totals
------------------

All contributors of one reduction must carry the same total. The bank keeps no
total per entry, so the total of the flit that opens an entry governs, and
later flits only subtract their weights from the remaining count. A later flit
with a different total is not detected. Depending on the weights it shows as an
early or late release or as a weight error, and the hub keeps running in all
cases.

Pipeline and latency
====================

The table gives the stages without contention. Edge 0 is the rising edge of
``clk`` that accepts the last contributor of a reduction into its port skid
buffer.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Edge
     - Register loaded
     - Work in the cycle before the edge
   * - 0
     - port skid buffer
     - Transfer on ``pe_valid`` and ``pe_ready``. The two-entry skid buffer
       lets ``pe_ready`` come from a flip-flop.
   * - 1
     - tree level 1
     - Eight nodes, each merging two ports (tags, totals, weights, operand
       select).
   * - 2
     - tree level 2 (roots)
     - Four root nodes. The level-1 lane adds happen ahead of the root select.
   * - 3
     - combine 1
     - Roots 0/1 and 2/3 merged on equal tags, after the root lane adds.
   * - 4
     - combine 2
     - The two pairs merged, after the combine-1 lane adds.
   * - 5
     - bank input register
     - Combine-2 lane adds, crossbar grant (round robin per bank) and select.
   * - 6
     - bank read register
     - Both macros of the bank capture the read address, ``tag[8:2]`` of the
       bank input register, at this edge.
   * - 7
     - bank update register
     - Forwarding select, lane adds, count update and release decision.
   * - 8
     - result register
     - Round robin across the banks, with the empty-queue bypass.
       ``res_valid`` is high after this edge.

The latency from edge 0 to ``res_valid`` is therefore 8 cycles against the
limit of 11 cycles. The margin of 3 cycles leaves room for splitting a stage
later. Without contention means that the result port is ready, that no other
flit is ahead of the reduction's last flit in its tree nodes, bank or result
queue, that no lane of the combine stage waits for its bank, and that the
crossbar grants it at once.

Skewed data path
----------------

A node cannot compare tags, choose its candidates, steer 128 bits and add them
within one cycle at the slow corner. The lane data therefore runs one cycle
behind the tags. Each tree node and combine stage registers the operands it
has chosen (op0 is the data of the oldest flit, op1 the data of its partner or
zero). The sum op0 + op1 is formed in the next cycle by an adder at the
module's output, ahead of the next stage's select. The outputs of a node or
combine lane are thus a registered valid, tag, total and weight, and data that
is the combinational sum of two registered operands. The operand registers are
behind a clock gate and keep their value when nothing leaves, so the adder
inputs stay steady on idle cycles. The merge decision still takes one cycle per
level, so the skew costs no latency.

Merge trees
===========

Tree *t* takes ports 4\ *t* to 4\ *t*\ +3. Level-1 node 0 merges ports
4\ *t* (input a) and 4\ *t*\ +1 (input b), level-1 node 1 merges ports
4\ *t*\ +2 and 4\ *t*\ +3, and the root merges the two level-1 nodes with
node 0 on input a.

Node rule
---------

A node holds a holding buffer of D entries (parameter, 1 to 4, default 2),
kept in age order. Its candidates are the buffer entries and the flits on its
two inputs. An input is newer than all buffer entries, and input a counts as
older than input b in the same cycle.

In each cycle in which the output register can load (it is empty or its flit
is taken), the oldest candidate leaves. It is merged with the oldest other
candidate that satisfies the merge rule, if there is one. Inputs that did not
leave are written into the buffer, input a before input b. An input that would
overfill the buffer is not accepted and waits in its source register. To keep
the ready path short, the node decides acceptance from its buffer occupancy at
the start of the cycle and from the input valid signals. Normally input a needs
one free entry, and input b needs two, or one when input a is not valid. With
that rule alone, input b could wait for ever while one entry stays occupied and
input a streams other tags. The node therefore keeps one priority bit. When
input b was refused while input a was accepted, b gets the first claim next
time, so it needs one free entry and input a needs two, or one when input b is
not valid. The ready signals do not depend on the output side.

With D = 1 the rule never accepts both inputs in one cycle, so a node at D = 1
never merges and cannot reach the same-tag throughput. D is therefore at least
2 in this design.

The rule has three consequences that the testbench checks with assertions. A
node never drops a flit. No flit waits behind one that arrived later, so a flit
held in a node leaves within D + 2 cycles in which the output can load. No
merged weight exceeds its total.

Holding-buffer depth
--------------------

D sets the compare and select width of each node and moves area the most. A
node compares all pairs of its D + 2 candidates.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - D
     - 1
     - 2
     - 3
     - 4
   * - Tag pairs compared per node
     - 3
     - 6
     - 10
     - 15
   * - Buffer flip-flops per node
     - 148
     - 296
     - 444
     - 592

When all ports present one tag in step, each node merges its two inputs in each
cycle and the buffers stay empty, so D only matters for traffic that mixes
tags.

Combine stage and crossbar
==========================

The combine stage has two registered stages of four lanes. Combine 1 takes
roots 0 and 1 on lanes 0 and 1 and merges lane 1 into lane 0 when the two
satisfy the merge rule. Roots 2 and 3 go to lanes 2 and 3 in the same way.
Combine 2 merges lane 2 into lane 0 and lane 3 into lane 1 under the same rule
and passes the lanes that do not merge. Up to four flits therefore leave per
cycle.

The crossbar steers each combine-2 lane by ``tag[1:0]``. Each bank has a
round-robin pointer over the four lanes and grants at most one lane per cycle,
its head lane, and only when the bank accepts a flit (see the credit rule
below). A granted
lane is emptied. The combine stage advances only when all combine-2 lanes are
empty or granted, so a lane that waits for its bank holds both combine stages
and the roots above them.

Throughput
----------

The rates below are counted in flits accepted at the PE ports per cycle, with
``res_ready`` held high.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Traffic
     - Rate
     - Reason
   * - All 16 ports present one tag in step, totals of 16, tags rotating over
       16 tags.
     - 16
     - All nodes and both combine stages merge, one flit of weight 16 per
       cycle reaches one bank and is released at once, and the result port
       takes one result per cycle.
   * - In each cycle the four roots carry tags of four different banks, and
       the totals average at least four.
     - at least 4 while no bank meets a fifth release with four waiting
     - Each bank takes one flit per cycle while the results stay within the
       result port's one per cycle. When banks release together, a bank
       whose releases wait in its queue still takes flits that release
       nothing (see the credit rule). At D = 2 the benches measure 4.00 at
       totals of 4, 8, 16 and 31 with the trees in phase and 16 cycles
       apart. Where each tree's lead port sends a stream of S flits of one
       tag after the tree's four ports end a reduction of 4 together, they
       measure 4.00 at S = 4 and 4.28 to 4.57 at S = 6 to 31 (runs/018).
   * - Tags spread over the banks at random.
     - below 4, reported
     - Two lanes for one bank hold the combine stage for a cycle. The planning
       estimate is about 2.6 flits per cycle. The rate is measured and
       reported, and is not guaranteed.

The result port limits the second case. With totals of 2, for example, the
hub must release two sums per four flits, the result queues fill and the
hub absorbs two flits per cycle. The rotation over 16 tags in the first case
keeps the tag-reuse rule, because a tag returns only after its previous result
has left the result port.

Accumulation banks
==================

Macros
------

Each bank owns two ``fakeregfile_128x64`` macros (128 words of 64 bits), one
for lanes 0 and 1 and one for lanes 2 and 3, each behind the wrapper
``rdh_sram_2p``. Both ports run on ``clk`` and all writes are full words. Read
data appears after the ``rclk`` edge that captures the address with the read
enable high, and holds until the next read. A read and a write of one address
on the same edge return the old word. The clock-to-output time is 218 ps in the
macro's only timing view, which is typical, so all timing figures of the macro
paths are estimates. The kit's Verilog model of this macro is single-port with
other pin names, so the project has a two-port model written from the macro's
LEF and Liberty views.

Read-modify-write
-----------------

A bank has four registers in its pipeline. The input register is loaded by the
crossbar at edge 5. At edge 6 the flit moves to the read register and both
macros capture ``tag[8:2]`` as the read address. The cycle between edges 6 and
7 is the update cycle. In it the macro data arrives, the forwarding select
chooses the operand, the lanes are added, the count is updated and the release
is decided, all into the update register at edge 7. The update register drives
the macros' write port, so the sum is stored at edge 8. A write-back register
keeps that sum and its tag for one more cycle.

The incoming lanes are added to one of three operands:

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Earlier flit of the same tag
     - Where its sum is in the update cycle
     - Operand used
   * - one update cycle ahead
     - in the update register, not yet written
     - update register
   * - two update cycles ahead
     - written on the edge that captured this read, so the macro returns the
       old word
     - write-back register
   * - three or more update cycles ahead
     - in the macro
     - macro read data

The update register takes precedence over the write-back register when both
match. The counts are read and written in the update cycle itself, so they need
no forwarding and always give the current open or closed state.

The closed state comes from a 128-to-1 read of the counts and is too slow to
steer the adder operand. The adder therefore always adds the lanes to the
forwarded or macro operand, and the closed state selects between that sum and
the lanes alone after the adder. Two loops must close within one cycle. The
forwarding loop is the tag compare, the three-way select, the 32-bit add and
the closed select into the update register. The macro read path is the
clock-to-output time, the select and the add. For the read path the margin is
estimated as 1,000 ps less 30 ps of uncertainty and 240 ps of clock to output
(218 ps with the 10% macro derate), which leaves about 730 ps for the select,
the add, the closed select and setup at the slow corner.

Result queue and credit rule
----------------------------

Each bank has a result queue of four entries (tag and sum, 137 bits each). The
queue is bypassed when it is empty, so a release can go from the update
register straight to the result register.

Every flit that enters a combine-2 lane with a tag of a bank carries that
bank's prediction of whether it will release a sum, and the remaining count
that it will leave behind. The prediction applies the update rule to the
count that the flit will meet: a total of zero, a weight at or above the
total on a closed entry, or a weight at or above the remaining count on an
open entry is a release. The count store holds only the flits that have left
the read register, so the count comes from the newest flit ahead with the
same entry, taken in the order head lane, input register, read register, and
from the count store (one 128-to-1 read per bank) when there is none. A flit
in the read register gives the count that the update rule writes in the same
cycle. The crossbar gives each bank its head lane, the lane it grants next, and its
second lane, the one after it in round-robin order. It finds both one cycle
early, on the lanes that will wait after the cycle rotated to the next
pointer, and registers them, so the count read starts from flip-flops.

At each advance of the combine stage the read serves the entering flit that
the bank will take first. It is chosen as the lowest lane among the combine-1
flits of the bank, since a merge only folds a higher lane into a lower one
with the same tag, so the read starts from flip-flops. Where the round-robin
pointer puts another entering flit of the bank ahead of it, that flit and
every other entering flit of the bank are predicted to release for now. While
two lane flits or more wait for one bank, no advance can occur, and the read
serves the bank's second lane, one cycle before that flit can be granted.
Each flit therefore reaches the bank with a prediction made after every flit
ahead of it was known. A prediction is exact when its count came from the
count store, the update rule or an exact prediction, and an inexact one is a
release.
The prediction, the count and its exact flag are seven flip-flops per lane
in each bank. The prediction travels with the flit to the update register,
and the count and the flag to the input register. Assertions check
that every release was predicted, and that every exact prediction equals the
outcome in the read register.

A bank counts the releases that it holds: the results in its queue and the
flits in its input, read and update registers predicted to release (a release
in the update register was always predicted). The count is a register. It
rises when a flit predicted to release is taken, and falls when a result
leaves for the result port and when a flit predicted to release leaves the
update register without a release. Two flip-flops beside it tell the crossbar
whether fewer than four releases are held, or exactly four. The crossbar lets
a bank take a flit while fewer than four are held, or while four are held and
the bank's head lane holds a flit predicted not to release.
The crossbar forms this from flip-flops alone, so the grant starts early in
the cycle. A bank therefore never holds more than four results, no release is
lost even when ``res_ready`` is held low until the queues fill, and flits that
release nothing pass while a queue drains. Assertions check the count against
the queue and the pipeline registers in every cycle, and that a flit is taken
only under this rule.

The queue depth of four holds the releases of the four ports of one tree that
end their reductions together, while the result port serves the other banks in
turn. Flits that release nothing pass meanwhile, so the spread rate stays at
four flits per cycle when all four banks release at once (runs/018). With the
result port stalled, a bank fills with four results.

Result port
-----------

The result register loads when it is empty or its result is taken, and takes
the next result from the four queue heads in round-robin order. It holds while
``res_valid`` is high and ``res_ready`` is low. When the result port stalls,
the queues fill, the banks stop accepting under the credit rule, the crossbar
and combine stage stop, the tree buffers fill and ``pe_ready`` falls port by
port. No flit and no result is lost, and traffic resumes when ``res_ready``
rises.

Clocks and crossings
====================

The core runs on ``clk`` (1.0 ns). The register block runs on ``cfg_clk``
(4.0 ns), which has no phase relation to ``clk``. Each signal that crosses
between the two goes through a two-flop synchronizer (``rdh_sync``) or is a
data bus that a four-phase handshake holds stable while it is captured.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Crossing
     - Direction
     - Scheme
   * - PORT_ENABLE, 16 bits
     - cfg_clk to clk
     - ``rdh_sync``, one bit per port. Each bit acts alone, so a skew between
       bits is harmless.
   * - core_in_reset
     - clk to cfg_clk
     - ``rdh_sync``
   * - snapshot request and acknowledge
     - both ways
     - Four-phase handshake, each signal through ``rdh_sync``.
   * - snapshot data (four 32-bit words)
     - clk to cfg_clk
     - Loaded by the core before it raises the acknowledge and held until the
       request falls, also through a core reset.
   * - clear request and acknowledge
     - both ways
     - Four-phase handshake, each signal through ``rdh_sync``.
   * - clear mask (2 bits)
     - cfg_clk to clk
     - Held by the register block while the clear request is high.

A read of ERROR, FLITS, RESULTS or OPEN_TAGS starts a snapshot handshake,
unless the register block sees the core in reset and answers at once. The
register block raises the request. When the core sees it, it captures all four
values in one cycle and raises the acknowledge. The register block captures the
values when it sees the acknowledge, answers the read and lowers the request,
after which the core lowers the acknowledge. The four values of one snapshot
are therefore consistent with each other.

A write of ones to ERROR starts a clear handshake in the same way. The core
applies the clear once, in the cycle in which it raises its acknowledge, and
the write is acknowledged on the register port when the register block sees
it. Both handshakes are four-phase rather than toggles. A toggle would make a
reset of one side look like a new command to the other side, while a reset
under a four-phase handshake can only withdraw a request.

Resets
======

Each domain has a reset input, ``rst_n`` for the core and ``cfg_rst_n`` for the
configuration domain, both active low and asynchronous. Each input passes
through a separate reset synchronizer (``rdh_reset_sync``), which gives the
active-high internal reset (``rst`` or ``cfg_rst``) from a flip-flop. All
flip-flops use a synchronous reset, because the kit's scan flip-flops have no
asynchronous reset. Only control state is reset (valid bits, pointers, counts,
handshakes and registers). A clock gate opens while its domain is in reset (its
enable is the load enable or the reset), so gated registers are reset too.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Reset
     - Core
     - Configuration domain
   * - ``rst_n`` alone
     - ``pe_ready`` and ``res_valid`` low. All unfinished reductions and
       undelivered results are abandoned (all entries closed, buffers and
       queues emptied). Counters and error bits cleared.
     - Keeps running. STATUS bit 0 reads 1, snapshot reads and ERROR writes are
       answered at once, and a pending handshake is withdrawn.
   * - ``cfg_rst_n`` alone
     - Keeps running. Error bits and counters survive. A clear in progress is
       applied once or not at all.
     - ``cfg_ack`` low, registers return to their reset values (PORT_ENABLE
       0xFFFF), handshakes withdrawn.
   * - both
     - As for ``rst_n`` alone.
     - As for ``cfg_rst_n`` alone.

A core reset abandons all unfinished reductions and all results not yet
transferred. The PEs must withdraw their pending flits before ``rst_n`` is
released and restart the affected reductions from their first contributions.
This keeps stale partial sums out of new reductions.

Minimum reset length
--------------------

Each reset must be held for at least 32 ``clk`` cycles and at least 8
``cfg_clk`` cycles, with both clocks running, because the synchronous resets
act only on clock edges. The length must cover the reset synchronizer, the
other domain's view of the reset and the withdrawal of any handshake across the
boundary before the reset ends. The internal reset starts and ends through the
same synchronizer, so it lasts as long as the input, to within one cycle.

For a core reset the chain that must finish inside the reset is the following:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Worst case
   * - core_in_reset leaves its flip-flop in the core
     - 1 ``clk``
   * - core_in_reset passes the register block's synchronizer (sampling and
       two flops)
     - 3 ``cfg_clk``
   * - the register block answers a pending request and lowers it
     - 1 ``cfg_clk``
   * - the lowered request passes the core's synchronizer
     - 3 ``clk``
   * - sampling of ``rst_n`` at the end of the reset
     - 1 ``clk``
   * - total
     - 5 ``clk`` + 4 ``cfg_clk``

For a configuration reset the chain is shorter. The request flip-flops clear in
1 ``cfg_clk`` cycle, the lowered request passes the core's synchronizer in 3
``clk`` cycles, the core lowers its acknowledge in 1 more, and sampling at the
end adds 1 ``cfg_clk`` cycle, which gives 4 ``clk`` + 2 ``cfg_clk``.

A reset of length L that meets both minimums has
5 T\ :sub:`clk` <= 5/32 L and 4 T\ :sub:`cfg` <= 4/8 L. The core chain
therefore takes at most 66% of the reset and the configuration chain at most
38%, at any ratio of the two clock periods. At the nominal periods the core
chain takes 21 ns of the 32 ns. The same minimums apply to both resets, which
keeps the group's reset sequence simple.

Power and clock gating
======================

Each register group with a load enable sits behind an ``rdh_clock_gate``
(the kit's ICGx1 with ``scan_en`` on its test enable). This covers the port
skid buffers, the node buffers and operand registers, the combine lanes, the
bank pipeline, the count flip-flops, the result queues and the result register.
The counts are gated in groups of four entries, which gives 32 gates per bank
instead of 128. The macro read clock is gated by the read enable and the write
clock by the write enable, so an idle bank draws no macro clock power.

Each merge tree has a second gate one level above its nodes' gates, so that
an idle tree sees no clock edges beyond it. The tree gate opens for a valid
flit at any of the tree's four inputs (the port buffers' registered
``out_valid``), and while one of its nodes holds a flit, has an output flit or
owes its b input a turn. The core reset opens it too. Every condition under
which a node's gate opens is part of the tree's request, so the function is the
same as with the node gates alone, and ``make gates`` proves this over every
register state. The request reads only registers and the reset, because the
tree gate's clock pin sits earlier in the clock tree than the node gates'. The
port buffers have no such gate: theirs would have to see ``pe_valid`` in the
cycle of the transfer, and that path missed setup at its early clock pin. The
operand registers hold the adder inputs steady whenever nothing leaves a node,
so the 80 lane adders of 32 bits (48 in the trees, 16 in the combine stage and
16 in the banks) do not toggle on idle cycles.

The power targets are standard-cell power ratios from the testbench's activity
on the routed design, with ``res_ready`` high in all windows.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Window
     - Traffic
     - Target
   * - full load
     - All 16 ports valid in each cycle, rotating through 16 tags in step,
       totals of 16, random lanes.
     - reference
   * - quarter load
     - Ports 0 to 3 (one tree) valid in each cycle with the same rotation and
       totals of 4, the other twelve idle.
     - at most 40% of full load
   * - idle
     - All ports invalid, clock running.
     - at most 15% of full load
   * - spread quarter load
     - Ports 0, 4, 8 and 12 valid in each cycle.
     - reported

At least 92% of all flip-flops must be behind a clock gate. Only the
synchronizers, the reset synchronizers and a few free-running control bits
run ungated, a few dozen flip-flops in all.

In the spread window each tree level forwards a lone flit and costs more than
quarter load, which is why it is reported beside it.

Area and outline
================

Flip-flops
----------

The flip-flop count is estimated per register group below, with D the
holding-buffer depth.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Group
     - Count
     - Flip-flops
   * - port skid buffers
     - 16 ports x 2 entries x 142 bits, with valid and ready
     - 4,600
   * - tree nodes
     - 12 nodes x (148 D + 276)
     - 1,776 D + 3,312
   * - combine stage
     - 2 stages x (6 operands of 128 bits + 4 x 20 control bits)
     - 1,700
   * - bank pipeline
     - 4 banks x (input, read, update and write-back registers)
     - 2,300
   * - counts
     - 4 banks x 128 entries x 5 bits
     - 2,560
   * - result queues and result register
     - 4 x 4 x 137 bits, pointers, 138 bits
     - 2,350
   * - counters, snapshot and register block
     - counters, snapshot words, registers, synchronizers
     - 500

A tree node holds D buffer entries of 148 bits (a flit and its valid bit), two
operand registers of 128 bits and 20 bits of output control. The total is about
19,100 flip-flops at D = 1, 20,900 at D = 2, 22,700 at D = 3 and 24,400 at
D = 4.

Cells and area
--------------

The size plan is set by synthesis of the frozen RTL at D = 2 (runs/001): about
90,000 cells, of which 20,700 are flip-flops, 316 are clock gates and the rest
the lane adders, the selects and the control. The kit's flip-flop has only an
inverted output, which adds an inverter beside most flip-flops (about 11,000
cells), and the adders are mapped without the kit's adder cells for speed.
D = 2 is the smallest depth at which a node merges (see Node rule); D = 1 gives
79,876 cells and D = 4 gives 115,188, so no depth comes near the 50,000 placed
cells of the first plan, and the planned size was corrected rather than the
function cut. The locked planning figure is 100,000 synthesized cells. The
banks' release prediction and its credit count (see Result queue and credit
rule) add 200 flip-flops, nine clock gates and four count reads, and the RTL
with them synthesizes to 104,697 cells (runs/018); the size limit of sign-off
is 1.5 times the planning figure.

The core is square and sized from the synthesized cell area and the macro area
at a starting utilization of 46%::

   core side = sqrt((synthesized cell area + macro area) / 0.46)

The synthesized cell area is the sum of the standard-cell outlines that the
floorplan counts, 14,010 µm² for the frozen RTL. The area in the synthesis
report is not used, because it includes the macros' Liberty area of
2,201 µm². The eight macros are 8.36 x 33.6 µm, 2,247 µm² together. The core
side is therefore sqrt((14,010 + 2,247) / 0.46) = 187.99 µm. Rounded to whole
sites (0.054 µm) it gives a core width of 187.974 µm, and rounded to whole rows
(0.270 µm) a core height of 187.920 µm. The die adds a margin of eight rows
(2.160 µm) on each side and is 192.294 x 192.240 µm, with an aspect ratio of
1.0003:1. The outline is fixed at RTL freeze (commit e51ddf5) and does not move
afterwards. The floorplan stage first computed the core from the synthesized
area, so the merge-tree clock gates added after freeze gave the release 1.0
build a core of 188.244 x 188.190 µm and a die of 192.564 x 192.510 µm
(37,070 µm²), which missed the outline (runs/009). The stage now fixes the core
at 3,481 sites by 696 rows and reports the utilization that this gives (46.2%
with the gates; runs/010).

Scan replacement, the clock tree, hold repair and the repair of slew and setup
add cells after synthesis. The table gives the built figures of the release
1.1 build (runs/014) beside those of the closure build (runs/010); both are
fresh-clone ``make signoff`` builds of the frozen RTL. Synthesis, floorplan and
placement are the same in both; they differ from the clock tree on. The
release 1.2 build (runs/015) has release 1.1's figures in every row: its
stages are the same up to detailed routing, and its ECO swaps cells in place.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Figure
     - Closure build
     - Release 1.1
     - Source
   * - synthesized cells
     - 89,921
     - 89,921
     - ``make depths``, commit 473b8be (runs/001)
   * - synthesized cell area
     - 14,010 µm²
     - 14,010 µm²
     - ``make floorplan``, commit e51ddf5
   * - utilization at the floorplan
     - 46.2%
     - 46.2%
     - ``make floorplan``, floorplan and scan check
   * - placed cells, final
     - 117,923
     - 108,415
     - sign-off figure ``placed_cells``
   * - flip-flops
     - 20,698
     - 20,698
     - power check
   * - clock gates
     - 316 (312 leaf gates and 4 tree gates)
     - 316
     - power check
   * - clock tree, balance and macro clock buffers
     - 3,073, 1,105 and 16
     - 3,108, 757 and 16
     - clock-tree report (closure), ``scripts/power_parts.py`` (release 1.1)
   * - hold buffers
     - 18,317 (11,526 on scan links, 4,554 on PE inputs)
     - 8,220 (2,160 on scan links, 4,471 on PE inputs)
     - ``scripts/power_parts.py`` (runs/011, runs/014)
   * - standard-cell area, final
     - 18,176 µm²
     - 16,883 µm²
     - sign-off figure ``cell_area_um2``
   * - utilization, final
     - 57.8%
     - 54.2%
     - cell and macro area over the core area
   * - SLVT share of placed cells
     - 3.0%
     - 3.4%
     - power check (at most 25%)

The first plan estimated 55,000 synthesized and 63,000 placed cells and
8,800 µm² of synthesized cell area, which gave a 155 µm core. It left out the
inverters beside the flip-flops and the hold buffers of a design whose every
input needs hold delay, and is kept here only as the origin of the 46% figure.

Floorplan
=========

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Pins
     - Count
   * - west
     - PE ports 0 to 7, north to south
     - 8 x 144 = 1,152
   * - south
     - PE ports 8 to 15, west to east
     - 8 x 144 = 1,152
   * - east
     - result port (``res_valid``, ``res_ready``, ``res_tag``, ``res_data``)
     - 139
   * - north
     - register port with ``cfg_clk`` and ``cfg_rst_n`` (75), scan (33),
       ``clk`` and ``rst_n`` (2)
     - 110

The pins of each PE port sit together, so a port's 144 wires enter the block
as one group beside the tree that serves it. The 1,152 pins of an input edge
share a core edge of 187.920 µm (west) or 187.974 µm (south), which averages
one pin per 0.163 µm. Within a port they sit on every second track of M4 or M5
(0.096 µm), so each port takes 13.7 µm of its 23.5 µm share of the edge and is
centred on it. This edge density is the main source of congestion. Pins are on
signal layers only, not on M7.

Placement
---------

Trees 0 and 1 sit along the west edge beside their ports and trees 2 and 3
along the south edge. The combine stage and the crossbar sit near the center,
where the four roots meet. The four banks form a column in the east third of
the core, bank 0 at the north. In each bank the two macros face each other,
one mirrored about the vertical axis, so that their pin edges (the macro pins
are on one long edge, on M4) point at each other. The bank logic sits between
the two pin edges, which keeps the forwarding loop and both read paths short.
The channel between the two macros of a bank is set to a tenth of the core
width rounded to whole sites, 18.792 µm, and with the west macro on the site
grid the two macros stand 18.802 µm apart. The banks repeat every 45.36 µm,
which is a quarter of the core height rounded down to a multiple of 2.16 µm,
so that the macro pins stay on M4 tracks. The gap between banks is therefore
45.36 - 33.6 = 11.76 µm.
The result arbiter and the result register lie between the banks and the east
edge, and the register block lies near the north edge.

Each macro has a halo kept free of standard cells except the hold buffers on
its pins. The channels between macros carry soft placement blockages, so that
they are left for routing and buffering.

Routing and power grid
======================

Signals route on M2 to M6. M7 carries only the supply straps, so no signal of
the block runs on M7 beside a wire of the top and extraction of the block
misses no coupling. Nothing of the block lies on M8 or M9.

The top reserves every third M7 track over the whole block for its routes.
M7 is vertical with a pitch of 0.064 µm, and its tracks lie at
x = 0.016 + 0.064 k µm from the block origin. The reserved tracks are
k = 0, 3, 6 and so on, at x = 0.016 + 0.192 j µm. Across the die width of
192.294 µm, j runs from 0 to 1,001, which gives 1,002 reserved tracks. They
are blocked for the block's own router and for fill, and the LEF abstract
leaves them free, so that the top can route over the block.

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps. The M7 straps
are minimum-width wires (0.032 µm), each centred between two reserved tracks,
so that 0.064 µm stays clear on either side. The kit allows M7 wires of
0.032 µm or of 0.160 µm and wider, and a wire wider than 0.032 µm needs
0.072 µm of spacing, so a wide strap would cover a reserved track. The
straps are therefore many and narrow. The VSS straps lie at
x = 3.376 + 2.688 n µm and the VDD straps at x = 4.720 + 2.688 n µm, and as
the core ends at x = 190.134 µm there are 70 VSS straps (n = 0 to 69) and 69
VDD straps (n = 0 to 68). They are the block's supply pins, and the top joins
them from its M8 straps.

Static IR drop is at most 2% on each rail. This is the block's share, and the
drop in the top's grid adds to it. The analysis uses 1.5 mW for each macro at
1 GHz (12 mW for the eight), an estimate because the macro models carry no
power, and the standard-cell power of the full-load window.

Clock tree
==========

``clk`` enters on the north edge and is built as a balanced tree with the clock
gates as intermediate levels. A tree gate adds its own delay and a small tree to
every register below it, so its clock input is taken from the trunk buffer
whose lead comes closest to that delay. The gates' own trees differ
in depth, and the early branches get balance buffers. A balance buffer goes
under its gate, where it runs only while the gate is open, unless the gate's
enable lacks the setup slack for an earlier clock (30 ps at SS). Each macro clock pin is 25 fF, as much as about
50 flip-flops, so each macro's gated read and write clocks get a dedicated
buffer beside the macro before the tree is built. The tree builder then
balances those buffers with the register leaves instead of hanging the macros
on finished leaves. The slow corner decides the tree. The clock-pin slew must
stay within the kit's limit of 60 ps at the typical corner. ``cfg_clk`` also
enters on the north edge and drives a small separate tree for the register
block.

Constraints
===========

Constraints are written per mode. Mode ``func`` holds ``scan_en`` low. Mode
``shift`` holds the scan flip-flops' scan enables high and times ``scan_en`` as
a port of ``clk``, with both clocks at 10 ns: the timer passes no clock through
a gate whose test enable is held high, so the gates' test enables stay free.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 1.0 ns
     - 30 ps
     - 8 ps
   * - ``cfg_clk``
     - 4.0 ns
     - 100 ps
     - 8 ps

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with a derate of
5% early and late on cells and wires. The macros have only a typical view, so
they carry a derate of 10%, and the figures of macro paths are estimates.
The two clocks are asynchronous to each other. The reset inputs are
asynchronous and are timed only from their synchronizers onwards.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Port group
     - Input delay
     - Output delay
     - Left inside the block
   * - PE ports (``pe_*``)
     - 450 ps
     - 450 ps
     - 520 ps
   * - result port (``res_*``)
     - 500 ps
     - 500 ps
     - 470 ps
   * - register port (``cfg_*``)
     - 1.6 ns
     - 1.6 ns
     - 2.3 ns

The last column is the period less the outside delay and the setup uncertainty,
before derate. The port budgets count from the mean clock arrival at the port
registers, so the insertion delay of the tree does not eat them. The return
signals take their interface's figure (``pe_ready`` 450 ps, ``res_ready`` 500
ps). Minimum input delays are zero, so hold at the input registers is closed
without credit from outside. The inputs are driven by a BUFx4 and each output
drives 5 fF. In ``shift`` all ports, ``scan_en`` among them, have 40% of the
10 ns period each way.

Threshold voltage
=================

LVT is the base flavour for the flip-flops, the clock gates and the clock tree.
SLVT is used only on critical paths and for at most 25% of the cells.

Synthesis and timing repair choose SLVT wherever it is faster, which left
13% of the routed cells SLVT, most of them on paths with slack to spare. The
ECO stage swaps cells between the flavours in place, since an LVT cell and
its SLVT twin share footprint and pins, so no wire moves:

- leakage recovery: an SLVT combinational cell or buffer off the clock
  network goes to LVT where its output keeps 25 ps of setup slack at SS, and
  the cells of any path that then falls under 10 ps go back. Leakage and the
  logic's internal power are the same in every load window, so this lowers
  the quarter-load ratio as well as the absolute power (runs/009);
- setup: on a failing path, LVT data cells go to SLVT, and where none is left
  the endpoint's clock gate (ENA setup 34 ps at SS against 41 ps) and the
  launching register;
- hold and clock slew: SLVT cells on hold paths under 6 ps at FF go to LVT,
  and the drivers of clock pins over 55 ps at TT to SLVT.

Scan
====

Full scan uses 15 chains on ``clk`` and a 16th chain holding the ``cfg_clk``
flip-flops, on ``scan_in[15]`` and ``scan_out[15]``. The 15 ``clk`` chains are
balanced within 10% and hold 1,375 to 1,376 flip-flops each at D = 2. The 63
``cfg_clk`` flip-flops get a chain of their own, so that no chain crosses
between the two clocks (routed build of commit 972fb50, runs/007). The
chains are stitched by location after global placement, so ``scan_out`` is
tied low in the RTL. During shift ``scan_en`` opens all clock gates through
their test enables, and shift runs at 10 ns.

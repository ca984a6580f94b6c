======================
Amethyst-RDH Interface
======================

The reduction hub ``rdh`` has sixteen PE stream ports and one result port on
the core clock ``clk``, and a register port on the configuration clock
``cfg_clk``, which is asynchronous to ``clk``. All outputs come straight from
flip-flops. The function behind the ports is described in *Amethyst-RDH
Specification*.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 11 7 55

   * - Port
     - Dir
     - Width
     - Clock
     - Reg.
     - Meaning
   * - ``clk``
     - in
     - 1
     - \-
     - \-
     - Core clock, 1.0 ns.
   * - ``rst_n``
     - in
     - 1
     - async
     - \-
     - Core reset, active low, synchronized inside.
   * - ``pe_valid``
     - in
     - 16
     - ``clk``
     - \-
     - Bit *p* is high when PE port *p* offers a flit.
   * - ``pe_ready``
     - out
     - 16
     - ``clk``
     - yes
     - Bit *p* is high when PE port *p* can accept a flit.
   * - ``pe_tag``
     - in
     - 144
     - ``clk``
     - \-
     - Tag of port *p* at bits 9\ *p*\ +8 to 9\ *p*.
   * - ``pe_count``
     - in
     - 80
     - ``clk``
     - \-
     - Total contributor count of the tag's reduction (1 to 31), port *p* at
       bits 5\ *p*\ +4 to 5\ *p*.
   * - ``pe_data``
     - in
     - 2048
     - ``clk``
     - \-
     - Four INT32 lanes per port, lane *l* of port *p* at bits
       128\ *p*\ +32\ *l*\ +31 to 128\ *p*\ +32\ *l*.
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - yes
     - A result is offered.
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - \-
     - The receiver takes the result.
   * - ``res_tag``
     - out
     - 9
     - ``clk``
     - yes
     - Tag of the result.
   * - ``res_data``
     - out
     - 128
     - ``clk``
     - yes
     - Four INT32 sums, lane *l* at bits 32\ *l*\ +31 to 32\ *l*.
   * - ``cfg_clk``
     - in
     - 1
     - \-
     - \-
     - Configuration clock, 4.0 ns, asynchronous to ``clk``.
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - \-
     - Configuration reset, active low, synchronized inside.
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - \-
     - Register request, held until ``cfg_ack``.
   * - ``cfg_write``
     - in
     - 1
     - ``cfg_clk``
     - \-
     - High for a write, low for a read.
   * - ``cfg_addr``
     - in
     - 6
     - ``cfg_clk``
     - \-
     - Word address.
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - \-
     - Write data.
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - yes
     - High for one cycle to answer a request.
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - yes
     - Read data, valid in the cycle in which ``cfg_ack`` is high.
   * - ``scan_en``
     - in
     - 1
     - \-
     - \-
     - Scan shift enable and test enable of all clock gates. Held low in
       functional operation.
   * - ``scan_in``
     - in
     - 16
     - see meaning
     - \-
     - Scan chain inputs. Chains 0 to 14 are on ``clk`` and chain 15 on
       ``cfg_clk``.
   * - ``scan_out``
     - out
     - 16
     - see meaning
     - yes
     - Scan chain outputs, tied low in the RTL and driven by the last
       flip-flop of each chain once the chains are stitched in the layout.

Stream transfers
================

The PE ports and the result port follow one valid/ready rule.

* A transfer happens at a rising edge of ``clk`` at which valid and ready are
  both high.
* The source raises valid when it has a flit or result, without waiting for
  ready.
* Once valid is high, the source holds valid and the payload unchanged until
  the transfer. A PE may withdraw a flit (lower ``pe_valid`` without a
  transfer) only while the core is in reset, as described under Resets.
* Ready may change in any cycle. ``pe_ready`` comes from a flip-flop, and the
  receiver of the result port may hold ``res_ready`` low for as long as it
  needs.

A flit offered to a disabled port is not accepted and waits until the port is
enabled again. Each flit accepted at a port counts as one contribution.

Results
=======

A reduction is identified by its tag and consists of ``total`` contributions,
all carrying the same total. The hub delivers exactly one result for each
reduction on the result port. The result carries the tag, and each of its lanes
holds the sum modulo 2\ :sup:`32` of that lane over all contributions of the
reduction. The PEs must keep two rules.

* A tag must not start a new reduction until the result of its previous
  reduction has been transferred on the result port. The contributions of a
  reduction are therefore the flits of its tag accepted at or after the edge
  that transfers the previous result of that tag.
* All contributions of one reduction carry the same total, from 1 to 31.

Protocol errors
---------------

A flit with a total of zero and a flit whose weight (the contributions summed
into it on its way) exceeds the remaining count of its tag are protocol errors.
The bank releases the tag with the stored sum plus the flit's data, or with
the data alone if no reduction of the tag was open, and closes the entry. The
error sets its bit in ERROR, and the tag is recorded if no error bit was set.
Traffic continues. A release caused by an error counts in RESULTS like any
other result.

A zero total is never merged with another flit, so each such flit gives one
error and one result. A weight error can only arise when a PE rule is broken,
by totals that disagree within a reduction or by a tag reused too early. The
bank keeps no total, so the total of the flit that opens the reduction governs,
later flits subtract their weights, and a disagreeing total is not detected.
Where the flits of a tag reach the bank one at a time (for example, when they
are sent far apart), the outcome follows the bank entry table in *Amethyst-RDH
Specification*, section Bank entries. For example, tag 5 with total 2 at port 0
followed later by tag 5 with total 3 at port 9 gives one result holding both
flits' data and no error.

Register port
=============

The register port works on ``cfg_clk`` with a request/acknowledge rule.

* The requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and (for a
  write) ``cfg_wdata``, and holds them unchanged until it sees ``cfg_ack``.
* ``cfg_ack`` is high for exactly one cycle per request. For a read,
  ``cfg_rdata`` holds the data in that cycle and has no meaning in other
  cycles.
* The requester lowers ``cfg_req`` in the cycle after it sees ``cfg_ack``. The
  block answers each request once, and takes a new request only after
  ``cfg_req`` has been low for at least one cycle. A requester that keeps
  ``cfg_req`` high after ``cfg_ack`` is not answered again until it lowers it
  for a cycle.
* A requester may withdraw a request without an answer only while the
  configuration domain is in reset.

Requests that stay in the configuration domain (reads of ID, STATUS,
PORT_ENABLE and unmapped addresses, and writes other than to ERROR) are
answered within 2 ``cfg_clk`` cycles after ``cfg_req`` is first high. A read of
ERROR, FLITS, RESULTS or OPEN_TAGS and a write to ERROR cross to the core
through a four-phase handshake. At the nominal clock periods they are answered
within 12 ``cfg_clk`` cycles, or within 2 cycles while the core is in reset.
The block works at any ratio of the two clock periods. Latencies in cycles
hold at the nominal periods.

Register map
============

Registers are 32 bits wide at word addresses. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 14 54

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0x52444801
     - Block identifier.
   * - 0x01
     - STATUS
     - RO
     - see content
     - Bit 0 is core_in_reset, the core's reset as seen through a
       synchronizer in the configuration domain.
   * - 0x02
     - ERROR
     - RO/W1C
     - 0 (core reset)
     - Bit 0 is the zero-total error and bit 1 the weight error, both sticky
       and held in the core. Bits 24:16 hold the first offending tag and are
       meaningful only while bit 0 or bit 1 is set. Writing 1 to bit 0 or
       bit 1 clears that bit through the clear handshake.
   * - 0x03
     - FLITS
     - RO
     - 0 (core reset)
     - Flits accepted at the PE ports since the core reset, wrapping at
       2\ :sup:`32`.
   * - 0x04
     - RESULTS
     - RO
     - 0 (core reset)
     - Results transferred on the result port since the core reset, wrapping
       at 2\ :sup:`32`.
   * - 0x05
     - OPEN_TAGS
     - RO
     - 0 (core reset)
     - Number of open bank entries, 0 to 512.
   * - 0x06
     - PORT_ENABLE
     - RW
     - 0xFFFF (configuration reset)
     - Bits 15:0, one per PE port. A disabled port holds ``pe_ready`` low, and
       a flit already in its skid buffer still drains.
   * - other
     - \-
     - RO
     - 0
     - Reads 0, and writes are ignored.

Writes to read-only registers are acknowledged and ignored. A write to ERROR is
acknowledged when the core has acknowledged the clear.

Each read of ERROR, FLITS, RESULTS or OPEN_TAGS takes a new snapshot, in which
the core captures all four values in one ``clk`` cycle, so the values of one
snapshot agree with each other. A snapshot counts all transfers made before
``cfg_req`` rises and none made after ``cfg_ack``. OPEN_TAGS and ERROR reflect
the banks at the moment of capture, so they are exact once all accepted flits
have reached their banks, for example after ``pe_valid`` has been low on all
ports for 256 ``clk`` cycles with ``res_ready`` high, at every node depth D: the
skid buffers, tree nodes and combine stage hold at most 40 + 12(D + 1) flits,
the banks and the result register at most 17 results, and with ``res_ready``
high every cycle in which a flit waits for its bank or a result for the port
moves one of them.

PORT_ENABLE holds a written value from the cycle in which ``cfg_ack`` is high.
The change reaches ``pe_ready`` within 4 ``clk`` cycles after the ``cfg_clk``
edge that raises ``cfg_ack``.

Latency and throughput
======================

The hub guarantees the figures below. The testbench reports them as
``latency_cycles``, ``same_tag_flits_per_cycle`` and
``spread_flits_per_cycle``.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Figure
     - Guarantee
     - Condition
   * - Latency
     - 8 ``clk`` cycles (limit 11)
     - ``res_valid`` rises with the result at the eighth rising edge of
       ``clk`` after the edge that accepts the last contribution of the
       reduction, without contention. The
       result port is ready, no other flit is ahead of the last contribution
       in its tree, bank or result queue, no lane of the combine stage waits
       for its bank, and the crossbar grants it at once. ``latency_cycles``
       counts to the transfer, one edge later.
   * - Same-tag throughput
     - 16 flits per cycle
     - All 16 ports present one tag in step with totals of 16, the tags
       rotate over 16 tags, and ``res_ready`` is high.
   * - Spread throughput
     - at least 4 flits per cycle while no bank meets a fifth release with
       four waiting for the result port
     - In each cycle the four tree roots carry tags of four different banks
       (for example one port per tree), the totals average at least four,
       and ``res_ready`` is high. A bank whose releases wait for the result
       port still takes flits that release nothing, so banks that release
       together do not slow the ports. The run +test=spread measures 4.00
       flits per cycle with the trees 16 cycles apart
       (``spread_flits_per_cycle``) and with the trees in phase, so that the
       banks release together (``spread_aligned_flits_per_cycle``), at totals
       of 16 (runs/018). The extra bench ``tests/rdh_stream_tb.sv`` sends,
       on each tree, a stream of S flits of one tag after the tree's four
       ports end a reduction of 4 together, and measures 4.00 at S = 4 and
       4.28 to 4.57 at S = 6 to 31 (runs/018).
   * - Random spread
     - none, reported
     - Tags spread over the banks at random give a lower rate, which the
       testbench measures and reports.

Where requests meet
===================

The table gives the outcome wherever two requests meet on one tag, bank,
register or port, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Two or more flits of one tag are accepted in one cycle at ports of
       different trees.
     - Each flit is counted. They merge in the combine stage or reach the
       bank one after another, and the sum does not depend on the order.
   * - A flit of a tag reaches the bank in the cycle in which that tag's sum is
       released.
     - No flit of the finished reduction is left. A flit of a new reduction of
       the same tag is excluded by the tag-reuse rule. A flit of another tag of
       the same bank is updated in the next cycle without a stall.
   * - Flits of one tag reach a bank 1, 2, 3 or 4 cycles apart, including a
       release and a new reduction between them.
     - Forwarding from the update and write-back registers gives the exact
       sum in all cases.
   * - Two roots carry flits of different tags for one bank in one cycle.
     - The crossbar grants one per cycle and the others wait. Each bank keeps
       a round-robin pointer over the four combine lanes, and a grant starts
       the search at the lane after the last one granted to that bank. After
       a core reset each bank's search starts at lane 0. The sums do not
       depend on the order.
   * - ``res_ready`` is held low.
     - The result register holds. The banks stop accepting when their queues
       could overflow, no release is lost, and ``pe_ready`` falls as the
       buffers fill. Traffic resumes when ``res_ready`` rises.
   * - Several banks hold results in one cycle.
     - The result port takes them in round-robin order over the banks,
       starting at the bank after the last one served, and at bank 0 after a
       core reset. A user must accept
       results of different tags in any order, and results of one tag leave
       in reduction order.
   * - Protocol errors occur in two banks in one cycle.
     - Both error bits are set as applicable. If no bit was set before, the tag
       of the lower-numbered bank is recorded.
   * - A clear and a new error meet in one core cycle.
     - The error wins and its bit stays set. Its tag is recorded if no other
       error bit remains set after the clear.
   * - A read of ERROR, FLITS, RESULTS or OPEN_TAGS while the core is in
       reset.
     - Answered at once with data 0. STATUS bit 0 reads 1 and gives the
       reason.
   * - A snapshot read is pending when the core enters reset.
     - Answered with the snapshot if the core acknowledged before its reset,
       else with 0. The data is never a mixture of the two.
   * - A write to ERROR is issued, or is pending, while the core is in reset.
     - Acknowledged at once, and the clear request is withdrawn. The core
       reset clears the error bits.
   * - A write to ERROR is pending when the configuration domain enters reset.
     - The clear is applied once or not at all, and no ``cfg_ack`` is given. A
       request still held after the reset is executed as a new request. The
       configuration domain enters reset by the fifth ``cfg_clk`` edge after
       ``cfg_rst_n`` falls. A request answered before that edge is answered
       normally.
   * - A port is disabled while a flit is in its skid buffer.
     - The flit drains and is summed normally.
   * - PORT_ENABLE changes while a PE holds ``pe_valid`` high.
     - The flit is transferred if and only if ``pe_ready`` is high at the
       edge, as for any transfer.
   * - FLITS or RESULTS passes 2\ :sup:`32` - 1.
     - The counter wraps to 0.

Resets
======

``rst_n`` resets the core and ``cfg_rst_n`` the configuration domain. Both are
active low and asynchronous, and each passes through a separate reset
synchronizer. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Core ports
     - Register port
   * - ``rst_n`` alone
     - ``pe_ready`` and ``res_valid`` are low. All unfinished reductions and
       untransferred results are abandoned, and the counters, OPEN_TAGS and the
       error bits are cleared.
     - Keeps working. STATUS bit 0 reads 1. Reads of ERROR, FLITS, RESULTS and
       OPEN_TAGS return 0, and writes to ERROR are acknowledged at once.
   * - ``cfg_rst_n`` alone
     - The core keeps running. The error bits, the recorded tag and the
       counters survive.
     - ``cfg_ack`` is low and no request is answered. PORT_ENABLE returns to
       0xFFFF, so any disabled port is enabled again before the reset
       ends.
   * - both
     - As for ``rst_n`` alone.
     - As for ``cfg_rst_n`` alone.

``pe_ready`` and ``res_valid`` are low no later than the fifth rising edge of
``clk`` after ``rst_n`` falls. Flits accepted before that edge whose results
have not been transferred are abandoned with the rest. A result transferred in
that time is a correct, complete sum. ``cfg_ack`` is low no later than the
fifth rising edge of ``cfg_clk`` after ``cfg_rst_n`` falls. STATUS bit 0
follows the core's reset within 5 ``clk`` and 4 ``cfg_clk`` cycles.

The PEs must withdraw their pending flits before ``rst_n`` is released and
restart each reduction that the reset abandoned, from its first contribution.

Minimum length
--------------

Each reset must be held low for at least 32 ``clk`` cycles and at least
8 ``cfg_clk`` cycles, with both clocks running. The two resets may be applied
alone or together, and may be released in either order.

First access after reset
------------------------

A PE may raise ``pe_valid`` in the first cycle after ``rst_n`` rises. The flit
is transferred when ``pe_ready`` rises, which happens on all enabled ports
within 8 ``clk`` cycles after ``rst_n`` rises.

A request may be raised, or held, in the first cycle after ``cfg_rst_n``
rises. It is answered as a new request once the domain has left reset, within
the latency given under Register port counted from the fifth ``cfg_clk`` edge
after ``cfg_rst_n`` rises.

After a core reset, the register block sees the core in reset for up to
5 ``clk`` and 4 ``cfg_clk`` cycles after ``rst_n`` rises. A read of a core
register in that time returns 0 with STATUS bit 0 still 1. Software reads
STATUS until bit 0 is 0 before it relies on ERROR, FLITS, RESULTS or
OPEN_TAGS, which then read 0 until traffic starts.

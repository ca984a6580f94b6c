=============
Design review
=============

The architecture was checked before design work by working concrete cases
through it. Each row gives a fault with its failing case, its severity, the fix
adopted or the reason for none, and the test or run that covers it. Rows R13 to
R17 were found in a second check of the revised architecture, and rows R18 to
R25 in a check of the port group and tree clock gates before their RTL was
written, and rows R26 to R30 in a check of the banks' release prediction. Testbench runs
are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 31 7 31 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A node holds tag 9 while both of its ports then stream tag 7 in step,
       and a merge-first rule keeps tag 9 until the stream ends, so its
       reduction never closes.
     - high
     - The oldest candidate leaves in each cycle, merged with the oldest
       matching candidate, and an input that would overfill the buffer waits
       in its source register.
     - ``directed`` (one port of each pair a cycle late in an in-step stream)
       and the held-flit age assertion
   * - R2
     - Two reductions of tag 7 in flight at once are merged, and two roots of
       weight 16 wrap the 5-bit weight to 0 and reopen the entry.
     - high
     - A tag is not reused before its previous result has left the result
       port, and flits merge only when their weights stay within the total.
     - ``random`` with result-port stalls, checking all sums, and the
       merged-weight assertion
   * - R3
     - A flit whose read is captured on the edge that writes its tag from two
       update cycles earlier gets the old word, and no forwarding source
       matches.
     - medium
     - The update register drives the write, and a write-back register keeps
       the written sum and tag as a second forwarding source.
     - ``directed`` (same-tag flits 1 to 4 update cycles apart in each bank,
       with a release and a new reduction between)
   * - R4
     - With totals of 2 the hub absorbs only two flits per cycle, and tags
       spread at random give about 2.6.
     - medium
     - The rate of four is guaranteed only with the four roots on four banks
       and totals averaging at least four, and no bank meeting a fifth release
       with four waiting. Each bank predicts which flits release, so flits
       that release nothing pass while its releases wait (Specification,
       Result queue and credit rule); with the banks releasing together the
       bench measures 4.00 at totals of 4 to 31, and with a stream of one
       tag after each burst 4.00 to 4.57 (runs/018). The random-spread rate
       is reported.
     - ``throughput`` (spread rate and random-spread rate), ``spread``
       (in-phase rate); extra benches ``rdh_spread_tb`` and
       ``rdh_stream_tb``
   * - R5
     - With clears crossing as toggles, a configuration reset alone returns
       the toggle to 0 and the core clears a new error.
     - medium
     - Clears use a four-phase handshake, so a reset on either side can only
       withdraw a request.
     - ``resets`` (each domain alone, after odd and even numbers of clears, in
       each cycle of a clear)
   * - R6
     - Tag 5 with total 2 at port 0 and later total 3 at port 9 is released
       after the second flit with no error.
     - medium
     - None, since a bank keeps no total per entry. The opening total
       governs, different totals are not merged, and the case is specified as
       not detected.
     - ``directed`` (disagreeing totals, specified outcome)
   * - R7
     - The ``cfg_clk`` domain has a few hundred flip-flops against about
       20,000 on ``clk``, so 16 chains split by domain cannot be balanced
       within 10%.
     - medium
     - 15 chains on ``clk`` balanced within 10% and a 16th chain of the
       ``cfg_clk`` flip-flops.
     - floorplan and scan check, scan shift simulation
   * - R8
     - With the closed state steering the adder operand, the bank update path
       takes about 1,180 ps at the slow corner.
     - high
     - The closed state selects between the sum and the lanes alone after the
       adder.
     - placed timing at SS
   * - R9
     - Quarter load on ports 0, 4, 8 and 12 comes to about 52% of full load.
     - high
     - Quarter load is ports 0 to 3 with the spread case reported, counts are
       gated in groups of four, macro clocks are gated and an empty result
       queue is bypassed.
     - power script (idle, quarter, spread quarter, full)
   * - R10
     - A tree node's compare, pick, select and 32-bit add take about 1,110 ps
       at D = 2, and all-SLVT at D = 4 breaks the 25% limit.
     - medium
     - The lane data runs one cycle behind the tags, with operand registers
       and the adder in the next cycle, and the latency stays at 8.
     - placed timing at SS, ``latency``
   * - R11
     - At D = 2 about 63,000 cells are placed against 50,000, because hold,
       macro-pin, clock and repair buffers were left out.
     - medium
     - The estimate is given per D, D is set after the first synthesis, and
       the planned size is corrected if even D = 1 is far off.
     - first synthesis and placement, cell counts per D
   * - R12
     - A macro's two 25 fF clock pins on a finished BUFx4 leaf give about
       128 ps of slew against the kit's 60 ps.
     - medium
     - Each macro's gated clocks get a dedicated buffer beside the macro before
       the tree is built.
     - clock tree report, clock-pin slew at sign-off
   * - R13
     - A bank acceptance rule with no queue slot for the flit being accepted
       loses a release under a long result-port stall.
     - high
     - A bank accepts only when its free queue slots exceed the flits in its
       pipeline, and an assertion checks that the queue never overflows.
     - ``random`` with the result port stalled until the queues fill
   * - R14
     - A LEF abstract that obstructs the reserved M7 tracks stops the top from
       routing over the block.
     - high
     - The reserved tracks are blocked only for the block's own router and
       fill, and the LEF leaves them free.
     - floorplan check, hand-off LEF check
   * - R15
     - A core reset alone leaves half-finished reductions whose partial sums
       join later flits of the same tag.
     - medium
     - A core reset abandons all unfinished reductions, and the PEs withdraw
       pending flits and restart the affected reductions.
     - ``resets``
   * - R16
     - Extraction of the block misses the coupling between M7 signal wires and
       the top's wires on the reserved tracks beside them.
     - medium
     - No signal routes on M7. Signals use M2 to M6 and M7 carries only the
       supply straps.
     - routing-layer check in the floorplan check
   * - R17
     - A clear issued while the core is in reset has no defined answer and can
       block the register port.
     - medium
     - The write is acknowledged at once and the request withdrawn, since the
       reset clears the bits.
     - ``resets``
   * - R18
     - A group gate whose enable misses a term of a leaf gate below it stops
       that leaf. Without a node's ``prio_b`` term, a node loaded by scan
       with the priority bit set and no flit never clears it.
     - high
     - Each node requests its tree's clock for every condition under which
       one of its own gates opens, including states that only scan can load,
       and the tree gate also opens for a valid flit at any tree input.
     - ``make gates`` (proof over every register state, and a copy without
       the ``prio_b`` term, which fails). Dropping ``buf_valid`` or the
       node's ``out_valid`` also fails it. For the port group gates of the
       first proposal, dropping ``port_enable != in_ready`` or ``skid_valid``
       failed it.
   * - R19
     - A check of the implication placed inside a node runs on the gated
       clock, is sampled only while the tree is open and cannot fail.
     - medium
     - The implication is proved, not simulated. The nodes' existing checks
       hold in every cycle with the tree closed, since nothing moves then.
     - ``make gates``; bench assertions
   * - R20
     - The first flit on a port group that has been idle for many cycles
       waits for the group clock, unless ``pe_valid`` opens the group gate in
       the cycle of the transfer.
     - medium
     - Port group gates were dropped (R21). The tree gate opens from the port
       buffers' registered ``out_valid``, one cycle after acceptance, which is
       when the level-1 node first needs its clock, so no flit waits.
     - ``latency``, ``directed``
   * - R21
     - A port group gate's clock pin sits one gate and a small tree ahead of
       the leaf gates', so the ``pe_valid`` path to its enable has less time
       than the path to a port register. At the clock-tree stage of the first
       proposal it missed setup at SS by 24 to 78 ps.
     - high
     - The port group gates were taken out. Only the tree gates, whose
       enables read registers and the core reset, remain.
     - clock-tree stage report (runs/008); slack run of the sign-off
   * - R22
     - Registers behind two gate levels are clocked one gate and one small
       tree later than the others. Balancing every other branch up to them
       adds buffers and insertion delay.
     - high
     - The clock-tree stage moves each tree gate's clock input up the trunk
       by the delay it adds, and puts balance delay under a gate where its
       enable has the slack for it.
     - clock-tree stage report (moved gates, balance buffers under gates);
       power windows (runs/008)
   * - R23
     - The saving of the group gates alone (the trunk to the idle trees' leaf
       gates, about 0.5 mW by estimate from the routed power of runs/007)
       does not bring quarter load under 40%.
     - medium
     - Balance delay moves under the gates, where it runs only while a gate
       is open. Above the gates it cost 0.82 mW in every window in
       runs/007.
     - power windows on the routed database (runs/008)
   * - R24
     - A stalled root keeps its tree clock running with nothing to load.
     - low
     - None. It costs power only while the result port or a bank stalls.
     - ``random`` with the result port stalled
   * - R25
     - A stuck-at-1 fault on a tree enable term cannot be seen at the
       outputs, since the leaf gates decide.
     - low
     - None. The terms are redundant for test by construction.
     - none (no ATPG is run)
   * - R26
     - A flit of tag 6 is predicted not to release from a remaining count of
       3 while a flit of tag 6 with weight 2 sits in the bank's read
       register; that flit leaves 1, the predicted flit of weight 1 releases,
       and with four releases held the queue overflows.
     - high
     - The count comes from the newest flit ahead with the same entry (head
       lane, input or read register), which carries the count it leaves,
       and from the count store only when there is none.
     - assertions in every run (every release was predicted, every exact
       prediction equals the outcome, no bank holds more than four);
       ``directed`` (same-tag flits 1 to 4 update cycles apart); ``random``
   * - R27
     - Lanes 0 and 1 enter with one tag (no merge rule joins lanes 0 and 1),
       and the bank's round robin grants lane 1 first, so lane 0 meets a
       count that lane 1 changed.
     - high
     - The crossbar's pointer, a flip-flop, shows which entering flit comes
       first. Where another precedes the lowest, both are predicted to
       release and stay inexact, and the second lane is predicted again
       before it is granted.
     - assertions in every run (no run aims at this case)
   * - R28
     - The count read is chosen by the combine-2 valid bits, which come after
       the merge compares, and the read misses the clock (placement slack
       -124 ps, runs/017).
     - medium
     - The lane is chosen among the combine-1 flits. A merge only folds a
       higher lane into a lower one with the same tag, so the lowest
       combine-1 flit of a bank enters the lanes, and the read starts from
       flip-flops.
     - placement slack +2.96 ps (runs/017); assertions in every run
   * - R29
     - Each tree's lead port sends a stream of one tag right after the
       tree's four ports end a reduction of 4 together, so every bank holds
       four releases. Each stream flit has the one before it in the bank's
       input or read register or in its lane, is predicted to release and
       is refused until a result leaves: 3.43 flits per cycle at streams of
       8 (runs/018).
     - high
     - The count is forwarded from the flit ahead (R26), so the stream
       flits are predicted exactly and pass.
     - ``rdh_stream_tb`` (fails below four flits per cycle; 3.427 before
       the fix, 4.565 after)
   * - R30
     - Two flits of different tags enter the lanes of one bank in one
       advance. Only the first is read, so the second is predicted to
       release and is refused with four releases held.
     - medium
     - While two lane flits or more wait for a bank no advance can occur,
       so the bank's one read serves its second lane in that cycle, one
       cycle before that flit can be granted.
     - assertions in every run; ``random``

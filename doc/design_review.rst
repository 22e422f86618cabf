Chimbote-A2A design review
==========================

The plan was reviewed twice before design work, each time by readers who had no
part in it and got only the requirements and the plan. The first review (DR-1 to
DR-12) worked concrete cases through the plan, recomputed its budgets and reported
only faults it could show. The second set of cases (R2-1 to R2-6) was found by
reading the revised plan, without running anything. Two faults seen at the top's
ports after the RTL freeze (R3-1 and R3-2) changed the architecture, and their fixes
were reviewed in the same way by a reader with only the requirements and the plan,
who found R3-3 with a cycle model. A third fault at the ports (R3-4) changed the split
rule again, and a reader with only the requirements and the revised plan checked the
rule exhaustively over every pattern of free banks and found R3-5 and R3-6 in its
text. Every fix below is part of Chimbote-A2A specification.

Severity high means a requirement or target is missed or the function is wrong.
Medium means likely rework.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A fixed lane rule put each rank in bank (position + token index) mod 4,
       however full that region was, so reservations ran into full regions. A port
       sending every token to one rank lost about 4 cycles in 64. A cycle count gave
       3.76 tokens per cycle for one rank and 3.3 for random ranks, against 4.0.
       ``rx_ready`` also ignored a missing slot.
     - high
     - Ranks are matched to distinct banks with a free slot, preferring the
       fullest region. Full regions are read the cycle after their last write,
       regions being read take next-round reservations, and ``rx_ready`` drops when
       no slot is free, with a skid entry.
     - ``test=workload``, ``test=single_destination``, ``test=four_destinations``,
       each measuring 4.0
   * - DR-2
     - A region timed out at cycle 71 and was read in cycles 72 to 75. A
       descriptor reserved at cycle 68 landed at 75 in a word already read, so its
       offset never reached the fabric.
     - high
     - The send decision closes the round, the read starts when the written count
       equals the reserved count, and later reservations go to the next round.
     - ``test=timeout``
   * - DR-3
     - The base broadcast already held the cycle's totals. Ports 0 and 1 on
       destination 4 got offsets 2 and 3, port 2 in the next cycle also got 3, and
       offsets 0 and 1 were never used.
     - high
     - A separate base register loads the row before the add, at the same edge
       as the row update.
     - ``test=workload``, ``test=single_destination`` (offsets exactly 0 to N - 1)
   * - DR-4
     - At a ``TIMEOUT`` of 32 a timed-out region holds about 1.5 descriptors, so a
       bank needs 0.33 beats per cycle against its 0.25 share of the egress.
     - medium
     - Full regions go first, only filled words are read, and ``TIMEOUT`` has a
       floor of 128, where a lower write stores 128.
     - ``test=workload`` at ``TIMEOUT`` 128, ``test=register_map``
   * - DR-5
     - The root gate could close with work inside, such as beats held by a low
       ``tx_ready`` or a lone token between ingress and landing. A frozen
       ``tx_valid`` then gave a duplicate beat when the fabric raised ``tx_ready``.
     - high
     - Busy flags cover every stage to ``tx_valid``. The gate closes only after
       16 idle cycles and never with ``tx_valid`` high, and ``rx_ready`` is low from
       the close request.
     - ``test=idle``, ``test=backpressure``
   * - DR-6
     - A core reset while the root gate was closed reached no synchronous-reset
       flop, so ``ACTIVE_CONTEXT`` and the counters kept their old values.
     - high
     - The reset holds the root and partition gates open while asserted and for
       the depth of the reset pipeline after release. Its synchronizer runs ahead
       of the gate.
     - ``test=idle``, ``test=core_reset``
   * - DR-7
     - A core reset during a register read cleared the read data after the
       acknowledge had entered the first synchronizer stage, so ``reg_ack`` rose
       with changing data.
     - high
     - The core reset is synchronized into ``reg_clk``, clears the register side
       and holds ``reg_ack`` low. A request still raised is carried out after the
       reset.
     - ``test=core_reset``
   * - DR-8
     - Ranks 32 to 63 fit the 6-bit field but name no destination. Rank 40
       aliased to the region of destination 8 and overwrote a reserved slot.
     - medium
     - A rank of ``DESTINATIONS`` or more is unmapped, skipped and counted.
     - ``test=errors``
   * - DR-9
     - A 105 x 76 um partition gives 54.8% at synthesis. The clock tree, hold
       buffers and repair add 8 to 24% of cell area, so the routed partition would
       land at 58 to 64%.
     - high
     - The core is sized for 54% after routing with about 15% growth, about
       112 x 80 um, on a die of about 488 x 245 um. The outline is fixed at RTL
       freeze from the measured area.
     - ``scripts/check_floorplan.py`` on the placed partition (run P1), and the
       utilization script on the routed partition (run P3, 51.93%), from which the
       frozen outline is derived
   * - DR-10
     - In a 60 um spine a cut through a counter macro leaves 1,603 tracks for
       1,150 wires (72%), and macros on both edges at one x leave 1,020 (113%).
     - high
     - Each macro group sits in one row along a single spine edge, and the spine
       is about 75 um tall.
     - the spine-cut report of the top's global route (run T1, 56.6% at the worst
       cut; run T3, 60.1% with the H-tree and hold buffers in place, just over the
       plan's 60%)
   * - DR-11
     - Rotating the south row by 180 degrees reverses the inner-edge pin order, so
       all 512 base nets of a column cross its centre line, using 64% of the tracks
       there.
     - medium
     - The south row is placed MX. Scan chains are stitched per row, west to east,
       with ``scan_out`` on the east edge.
     - the top floorplan stage, which places the south row MX by query, and the
       spine-cut report of the top's global route (run T1); ``scripts/check_floorplan.py``
       traces the partition's chains
   * - DR-12
     - Registers ahead of the root gate are clocked about 495 ps before the
       others. That breaks the 100 ps skew limit and needs over 200 ps of hold delay
       per bit at FF.
     - high
     - Those registers take a free-running branch balanced to the partitions' mean
       register arrival, so only the gate's enable pin sees the early clock.
     - the H-tree stage's clock report (run T2, top registers at a mean of 543.5 ps
       against a target of 543.7 ps, the taps plus the partition's mean register
       arrival, with 66.6 ps of skew at placement);
       flat timing at SS and FF is open until the top is routed
   * - R2-1
     - A context command paused only request issue. A record accepted a few cycles
       earlier waited ahead of ``offset_request`` and issued after the switch, so its
       descriptors carried the new context and took its counters.
     - high
     - The command pauses every ingress, lets accepted records complete under the
       old context, waits until every partition and the allocator are empty,
       applies, releases the pause and then acknowledges.
     - ``test=context``
   * - R2-2
     - A next-round reservation was allowed into a region whose read was only
       due. With the bank's beat buffer still loaded, the region stayed unread, and
       the new descriptor landed seven cycles later on slot 0 of the unread round.
     - high
     - A region takes next-round reservations only after its read has started
       into an empty beat buffer. A decided region not yet being read takes none.
     - ``test=backpressure``, ``test=single_destination``
   * - R2-3
     - A register reset during a context command left the core side working. The
       master started a new access after release, and the old command's
       acknowledge came back and completed it with the old result.
     - high
     - After ``reg_rst_n`` is released the register side takes no new access until
       the core side's synchronized busy flag is low.
     - ``test=register_reset``
   * - R2-4
     - The asynchronous capture flops of a reset synchronizer drove
       synchronous-reset logic directly. The assertion then arrived at any point of
       the cycle on paths that no timing check covers, and flops could enter reset
       in different cycles.
     - medium
     - Assertion and release both pass through two ordinary flops of the
       receiving clock. Only the capture flops are asynchronous, and they stay out
       of scan.
     - the crossings check's reset scheme on the placed top, and the output edge
       monitor in ``test=core_reset`` and ``test=register_reset`` (a zero-delay
       simulation cannot show the timing fault itself)
   * - R2-5
     - The core reset cleared the active row register but not the counter RAM,
       whose contents survive a reset. A later switch loaded another context's
       pre-reset counts, so its offsets did not restart at 0 and a counter read
       disagreed with the row.
     - high
     - The allocator writes zero to all 64 rows after the core reset, and no port
       accepts a record until it has finished.
     - ``test=core_reset``
   * - R2-6
     - The plan did not say whether a record without descriptors takes a token
       index. If it does not, the following record's descriptors carry the empty
       record's index and the receiver places that token one position early.
     - high
     - The index advances by one per accepted record, and returns to 0 after a
       core reset and after every context command.
     - ``test=errors``, ``test=context``
   * - R3-1
     - A table access was granted only while no record sat between its two reads,
       and a record waits there while the entries register is full. With
       ``tx1_ready`` low a read of ``TABLE[1][r]`` waited 2,227 ``reg_clk`` cycles
       for the fabric, and the register port took no other access meanwhile.
     - high
     - The access takes the tables at once. A record caught between its reads
       repeats its first read from held row addresses before its second, so both
       halves come from one version of the table.
     - ``test=table_race`` (read, write and broadcast at a stalled port)
   * - R3-2
     - Sixteen full bank-0 regions queued behind bank 0's single read stream, and a
       token of ranks 20 to 23 found bank 0 closed to all four, so no assignment to
       four distinct banks existed. The port took its next record 37 cycles late
       with every ``txP_ready`` high.
     - high
     - A token whose ranks other than the last can take distinct banks is split.
       The last rank requests alone in the port's free cycle and may share a bank,
       since its descriptor lands one cycle later.
     - ``test=four_destinations`` (each record two cycles after the one before)
   * - R3-3
     - The first fix skipped a tick's send decision while a set-aside rank waited.
       Tokens of four ranks whose bank-0 regions had expired all split, one
       set-aside rank waited at every decision cycle, and 51 decisions in a row
       were skipped, so seed descriptors left 558 cycles after acceptance against a
       bound of 192.
     - high
     - A decision due while a set-aside rank waits is taken one cycle later. Set-aside
       ranks never wait in two consecutive cycles, so it is never put off twice.
     - the cycle model, and ``test=timeout`` (split tokens at every send decision,
       lone descriptors held to the bound of Egress)
   * - R3-4
     - Banks 0 and 1 read 31 full regions one at a time, and a token of ranks 20, 21,
       22 and 0 found both banks closed to its first three ranks. Banks 2 and 3 were
       free, but the ranks before the last could not take distinct banks, so the
       token waited whole and the port took its next record 33 cycles late with every
       ``txP_ready`` high.
     - high
     - A token uses both of its request edges. One or two ranks are set aside for
       the second edge whenever both groups can take distinct banks, which is
       possible exactly when no three ranks share a single free bank.
     - ``test=four_destinations`` (third stream), ``make split-check`` (every pattern
       of free banks of a four-rank token)
   * - R3-5
     - As first written, a set-aside pair took the lowest free banks in merge order.
       With free banks {2,3}, {2,3}, {2,3} and {2} the pair of the last two ranks is
       placeable, yet the third rank takes bank 2 and leaves the fourth none. The
       same happens in 54 of the 65,536 patterns of a four-rank token.
     - medium
     - The earlier set-aside rank keeps off the bank that is the later one's only
       free bank, and the plan states the order in which pairs are tried.
     - ``make split-check``
   * - R3-6
     - The plan closed a region to reservations only at its send decision, one edge
       after the expiry. A lookup at the expiry edge could then reserve a slot of a
       round that the decision closes before the reservation arrives.
     - medium
     - A region whose round has expired takes no reservation from a lookup made
       after the expiry, as the RTL already did.
     - ``test=timeout``

The first review also checked these and found them sound: the macro areas (1,475
and 1,873 um2), the register map without overlaps, the seven-edge offset latency,
the base and prefix widths, bank write conflicts (impossible by construction), the
SRAM clock-to-output margins, pin counts against edge tracks, the 525 ps insertion
estimate, the IR split summing to 2.5%, leakage at about 2% of full load, and the
half shift cycle of hold margin that the lockup latches give.

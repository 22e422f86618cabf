Chimbote-A2A specification
==========================

Chimbote-A2A is one slice of the switch's mixture-of-experts dispatch engine. It
serves eight switch ports, and the switch carries eight slices for its 64 ports.
Every port sends one routing record per token with the token's eight 8-bit expert
IDs. The slice maps each expert to a destination rank, gives every pair of token
and rank a packed offset in that rank's receive buffer for the active dispatch
context, and sends the resulting 32-bit descriptors to the fabric in 256-bit beats.

We build it in ASAP7 for 850 MHz (period 1.176 ns) as eight hardened
``dispatch_partition`` instances, one per port, around a ``chimbote_a2a`` top that
holds the offset allocator, its counter memories and the register port. As placed
the design has about 192,000 cells and 72 SRAM macros (estimate).

Figures marked *estimate* come from the plan and the kit's Liberty, not from the
design. Nothing in this document has been measured yet, since there is no synthesis,
placement, routing or bench result at the time of writing. The ports and registers
are specified in Chimbote-A2A interface, the die in Chimbote-A2A floorplan, and the
clock, reset and scan structure in Chimbote-A2A clocking.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Sign-off name
   * - top
     - ``chimbote_a2a``
     - 1
     - ``chimbote_a2a``
   * - partition
     - ``dispatch_partition``
     - 8, ``u_partition_0`` to ``u_partition_7``
     - ``dispatch_partition``

Partitions 0 to 3 form the north row and 4 to 7 the south row, both numbered west
to east. One hardened partition layout serves all eight. The south row is placed
mirrored about the x axis (MX), so its outer edge faces south while the pin order
along x stays that of the north row.

Besides the partitions, the top holds ``offset_allocator``, the pipeline stations
(``spine_station``), ``register_port`` and the counter memories. Each partition
also holds ``partition_clock`` with its root clock gate and reset edge register.
Every SRAM, clock gate and synchronizer sits behind a wrapper (``table_ram``,
``bank_ram``, ``counter_ram``, ``clock_gate``, ``reset_sync``, ``bit_sync``). The
sizes live in the package ``chimbote_pkg``.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``DESTINATIONS``
     - 32 (24 to 48 accepted)
     - destination ranks
   * - ``PORTS``
     - 8
     - switch ports, one partition each
   * - ``CONTEXTS``
     - 64
     - dispatch contexts
   * - ``EXPERTS_PER_TOKEN``
     - 8
     - expert IDs per record
   * - ``MAX_RANKS``
     - 4
     - distinct ranks kept per token
   * - ``BANKS``
     - 4
     - coalescing banks per partition
   * - ``SLOTS_PER_REGION``
     - 8
     - descriptors per region and round
   * - ``WORDS_PER_REGION``
     - 4
     - 64-bit words per region
   * - ``ALLOC_LATENCY``
     - 7
     - edges from request register to coalescing input
   * - ``TIMEOUT``
     - reset 256, floor 128, 10-bit field
     - coalescing timeout in cycles

Normal operation
----------------

Record flow
~~~~~~~~~~~

A record passes the partition units in this order.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``record_ingress``
     - Registers ``rx_valid`` and ``rx_data`` at the outer edge. ``rx_ready`` comes
       from a register, with a skid entry behind it. Accepts at most one record
       every second cycle.
   * - ``rank_lookup``
     - Looks the eight experts up in four ``table_ram`` copies, experts 0 to 3 in
       the first cycle and 4 to 7 in the second.
   * - ``rank_merge``
     - Turns eight ranks into at most four distinct destinations.
   * - ``offset_request``
     - Gives the record its token index, assigns a bank to each kept rank, reserves
       a slot in each chosen region and registers the request at the inner edge.
   * - ``offset_allocator`` (top)
     - Forms prefix counts across the eight ports, returns base and prefixes.
   * - ``offset_add``
     - Registers base and prefixes at the inner edge and adds them into offsets.
   * - ``descriptor_coalescer``
     - Writes each descriptor into its reserved slot of a ``bank_ram``.
   * - ``descriptor_egress``
     - Reads filled regions into beat buffers and sends the beats on ``tx_*``.
   * - ``partition_registers``
     - Table rows and per-port status for the top's register bus.

Table lookup
~~~~~~~~~~~~

Each partition keeps four identical copies of its 256-entry expert table, each a
64 x 28 macro. A row holds four 7-bit entries ``{valid, rank[5:0]}``, and expert x
lives in row x[7:2], entry x[1:0]. Every copy reads one row per cycle, so the four
copies serve four experts per cycle and one token every second cycle with no spare
read. A register access to the table therefore takes lookup cycles from the port
(see Table access during traffic).

Merge
~~~~~

``rank_merge`` walks the eight ranks in expert order, expert 0 first. It skips an
expert whose entry has valid = 0 or a rank of ``DESTINATIONS`` or more, merges
duplicates, and keeps the first four distinct ranks. The kept ranks, in merge order,
become the token's request lanes 0 to 3, packed from lane 0.

Offset request
~~~~~~~~~~~~~~

``offset_request`` assigns each kept rank a bank and reserves one slot in the
region of that rank and bank (see Coalescing rounds). It then loads the request
register ``alloc_req_valid``/``alloc_req_dest`` at the inner edge and enters the
lanes with their bank and slot in an in-flight table, which holds them until base
and prefixes return five edges later. A port starts one token's request at most
every second cycle. All ranks of a token request together, except the one or two
set-aside ranks of a split token, which request in the following cycle on their own
lanes. The token index is a 16-bit count per port (see Token index).

Offset allocator
~~~~~~~~~~~~~~~~

The allocator in the top takes the eight ports' requests in every cycle. From
them it forms, for every destination d, a mask of requesting ports, the prefix
count of lower-numbered ports requesting d (3 bits) and the total (4 bits, 0 to 8).
A port requests a destination at most once per cycle, since a token's kept ranks
are distinct.

The 32 counters of the active context sit in a 512-bit row register. At one edge
the base register loads the row as it was before this cycle's requests, the row
register takes row + totals, and the prefix registers take each port's 96 prefix
bits. All 32 counters update in that one cycle, so tokens of the active context
never stall. The new row is written through to the eight ``counter_ram`` macros
(row = context, macro m holds destinations 4m to 4m+3) within two cycles. The
counter RAM is otherwise read only when a context command loads the active row and
for register reads. Counters wrap at 16 bits and a wrap sets the sticky overflow
flag.

The partition adds base and prefix into a 16-bit offset. For example, if ports 0
and 1 request destination 4 in one cycle with the counter at 0, they get offsets 0
and 1. When port 2 requests destination 4 in the next cycle it sees base 2 and
prefix 0, so it gets offset 2. Per context and destination the offsets handed out
are therefore exactly 0, 1, 2 and so on, in allocation order.

Offset latency
~~~~~~~~~~~~~~

An offset reaches the coalescing input exactly seven edges after its request
leaves the partition's request register. Every boundary is register to register,
with no logic on either side of a partition pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - ``offset_request`` output register (``alloc_req_*``)
     - partition inner edge
   * - 1
     - spine station A, one per partition
     - spine, beside the partition
   * - 2
     - allocator input
     - spine centre
   * - 3
     - base, prefixes and active row
     - spine centre
   * - 4
     - spine station B, one per column of two partitions
     - spine, beside the column
   * - 5
     - ``offset_add`` input registers (``alloc_base``, ``alloc_prefix``)
     - partition inner edge
   * - 6
     - offset register
     - partition
   * - 7
     - coalescing input (bank write register)
     - partition

So a partition sees the base and prefixes for a request issued at edge t on its
input registers at edge t + 5.

Coalescing rounds
~~~~~~~~~~~~~~~~~

Each partition has four ``bank_ram`` macros of 128 words of 64 bits. Bank k holds
one region per destination d, the four words at addresses 4d to 4d + 3, so a
region holds eight descriptor slots, two per word. Slots are written as 32-bit
halves under the write mask, and a bank takes at most one write per cycle. Every
region keeps a reserved count, a written count and the age of the first descriptor
of its current round. A region fills in rounds of at most eight slots.

* **Reservation.** Every kept rank gets a bank whose region for that rank has a
  free slot in the round being reserved. Among the banks with a free slot a rank
  prefers the region with the most reserved slots, ties going to the lower bank
  number, so a destination's descriptors gather in one region at a time and
  regions fill. The ranks of a token take distinct banks whenever they can. The
  search order when ranks of one token compete for a bank is left to the RTL. The
  slot taken is the region's reserved count before the reservation, so a round
  fills its words in order.
* **Split token.** A port requests at most every second edge, so a token has two
  request edges and every bank can take two of its descriptors, one at each. When
  the ranks cannot all take distinct banks, one or two of them are set aside and
  request at the next edge, and the others request at the normal edge. Each group
  takes distinct banks with a free slot. The first set-aside choice that leaves
  both groups placeable is taken. Single ranks are tried first, from the last lane
  down, and then pairs, ordered by their later lane and then by their earlier lane,
  both from the top (lanes 2 and 3, 1 and 3, 0 and 3, 1 and 2, 0 and 2, 0 and 1).
  The ranks that stay take banks as in the first assignment that fits. Of two
  set-aside ranks, the earlier one keeps off the bank that is the later one's only
  free bank, and each then takes the lowest free bank left to it, which may be a bank
  that a rank of the other group took. The set-aside descriptors land one cycle after
  the others, in their banks' free write cycle. The next token's lookup counts the
  set-aside reservations.
* **When a split exists.** With at most four ranks, such a split exists exactly
  when every rank has a free region in some bank and no three ranks have all their
  free regions in one and the same bank (Hall's condition for two writes per bank),
  and a split that sets aside at most two ranks then always exists. Read queues that
  close banks to some ranks therefore never hold a token that its free slots can
  place, whatever the number of ranks and of closed banks.
* **Waiting token.** A token waits whole in ``offset_request`` with ``rx_ready``
  low at a bank conflict, when some rank has no region with a free slot in any bank,
  or when three of its ranks have free slots in one bank only, the same one, which
  would need three writes to that bank in two cycles. No token is dropped.
* **Send decision.** A round ends when it is decided to send, at eight reserved
  slots or when the age of its first descriptor passes ``TIMEOUT``. The decision
  closes the round, and a region whose round has expired takes no reservation from a
  lookup made after the expiry, even before the decision. A reservation looked up
  after the decision belongs to the next round. A
  timeout decision that falls due while set-aside ranks wait is taken one cycle
  later, so that their reservations still join the rounds they looked up. Set-aside
  ranks never wait in two consecutive cycles, so the decision is never put off twice.
* **Read.** A region is ready once it is decided and its written count equals its
  reserved count, which is at most seven cycles after the decision because every
  reserved descriptor lands seven edges after its request. A decided region takes
  no reservation until its bank's single read stream starts it, so regions of one
  bank decided close together queue there. Full regions go ahead of the bank's
  timed-out ones, and a full region is read the cycle after its last write only
  when its bank's read stream and beat buffer are free. Only the words that hold
  descriptors are read, so a round of n descriptors costs ceil(n/2) reads.
* **Next round.** A region accepts reservations for its next round only after its
  read has started into an empty beat buffer. The read then completes within four
  cycles, while a new descriptor lands no earlier than seven cycles after its
  request, so every word is read before it is written again. A region that is
  decided but not yet being read accepts no reservation, and the rank takes
  another bank, or the token is split or waits.

Egress
~~~~~~

Each bank has one read stream and one 256-bit beat buffer. The stream reads a
region's filled words into the buffer, which also keeps the beat's descriptor
count, destination and context. ``descriptor_egress`` takes loaded buffers in
round-robin order into the ``tx_*`` output registers and holds ``tx_valid`` with
its data until ``tx_ready``. ``tx_ready`` feeds the logic that loads the output
registers, so a new beat can follow an accepted one at the next edge and the port
sends up to one beat per cycle. Registering ``tx_ready`` first would repeat beats.

A beat carries one to eight descriptors of one destination and one context,
packed from descriptor 0. The order of beats, and of descriptors inside a beat, is
free, since the offset gives each descriptor its place.

A bank whose read stream and beat buffer are free starts the read of one ready
region. It takes full regions first and then timed-out ones, and within each group
it searches in destination order from a pointer, the destination after the last
region it read. Both groups share the pointer, so the read of a full region moves it
too, and a timed-out region can be passed by regions of its bank that became ready
after it. A region of w words holds its bank for w + 1 cycles when its beat goes to
the egress registers at once, and for up to three more while the round robin serves
the other three banks, so for at most 8 cycles.

A descriptor is lone when it is alone in its beat or is the first descriptor of a
round that times out. With ``tx_ready`` high from the acceptance of its record until
its beat is taken, a lone descriptor reaches ``tx_valid`` no earlier than
``TIMEOUT`` and no later than ``TIMEOUT`` + 286 cycles after its record was
accepted. The table adds up the most that each step can take, in edges from the
accepting edge.

.. list-table::
   :header-rows: 1

   * - Step
     - Edges at most
     - Reason
   * - reservation in the region state
     - 9
     - fixed pipeline (see Verification)
   * - table access between the record's two reads
     - 2
     - the repeated first read (see Table access during traffic)
   * - set-aside rank of a split token
     - 1
     - requests one cycle late (see Coalescing rounds)
   * - record taken on its partition gate's last edge
     - 1
     - the partition misses one edge (see Verification)
   * - expiry after the reservation
     - 8 x floor(``TIMEOUT`` / 8) + 8
     - age ticks (see Verification)
   * - send decision after the expiry
     - 2
     - decision trails the expiry
   * - decision put off for set-aside ranks
     - 1
     - one cycle (see Coalescing rounds)
   * - landing of the round's other descriptors
     - 7
     - offset latency
   * - the bank's 31 other regions read first
     - 31 x 8 = 248
     - four reads, the pick and three round-robin cycles each
   * - own read and pick
     - 7
     - four reads and three round-robin cycles
   * - total
     - 8 x floor(``TIMEOUT`` / 8) + 286
     -

A descriptor alone in its beat has no landing to wait for and one read, so it
reaches ``tx_valid`` within 8 x floor(``TIMEOUT`` / 8) + 276 edges. A backlog that a
stall of ``tx_ready`` leaves in the bank lies within the 31 regions of the count, so
``tx_ready`` need be high only from the acceptance on.

The count gives each of the bank's other 31 regions one read ahead of the
descriptor, the read under way at the decision included. The bound therefore does
not cover traffic that fills one of those regions again, or times one out again,
while the descriptor waits, nor a token of the port that waits for its banks between
the acceptance and the reservation (Waiting token under Coalescing rounds).

Register port
~~~~~~~~~~~~~

The register port is a four-phase ``reg_req``/``reg_ack`` handshake on ``reg_clk``
with 16-bit word addresses and 32-bit data. It loads tables, switches and resets
contexts, and reads counters and status. ``register_port`` synchronizes the request
into ``clk`` and the acknowledge back with ``bit_sync``. Address and data cross
without synchronizers because the protocol holds them stable while ``reg_req`` is
high. On the core side it drives a register bus to the allocator and to every
partition (``cfg_*``), one access at a time. The register map is in Chimbote-A2A
interface, section Register map.

Special cases
-------------

Error tokens
~~~~~~~~~~~~

Error tokens never stall the port. Each case is counted in the port's status
registers.

* An expert whose entry has valid = 0, or a rank of ``DESTINATIONS`` or more, is
  skipped and counted in ``UNMAPPED_EXPERT`` once per expert position.
* A token with more than four distinct ranks keeps the first four in expert order
  and counts once in ``EXCESS_RANK``.
* A token with no valid rank counts in ``EMPTY_TOKEN`` and makes no request and no
  descriptor. It still takes a token index.

Context commands
~~~~~~~~~~~~~~~~

The active context is a register. A write to ``ACTIVE_CONTEXT`` (a switch, even to
the same value) or to ``CONTEXT_RESET`` is a context command, carried out in this
order.

#. Every partition holds ``rx_ready`` low (``cfg_pause``).
#. Every record already accepted issues and completes under the old context, so
   its descriptors carry the old context and old-context offsets.
#. The command waits until every partition is idle (pipeline, in-flight table,
   regions, beat buffers, ``tx_valid`` low) and the allocator pipeline is empty.
#. The command is applied. A switch loads the new context's row from the counter
   RAM. A context reset writes 0 to that context's row, and to the active row
   register if it names the active context. Both return every port's token index
   to 0 (``cfg_restart``).
#. The pause is released.
#. ``reg_ack`` rises.

Open regions are sent at their timeout, never early, so with ``tx_ready`` high step
3 can take about ``TIMEOUT`` + 300 cycles, the bound of Egress for a record accepted
just before the pause. Under backpressure it lasts as long as the fabric holds the
beats. With ``tx_ready`` high, tokens stall only during such a command or at a bank
conflict (see Throughput).

Table access during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A table access (read, write or broadcast write) takes the tables in the first cycle
that the partition's register logic requests them, whatever the lookup is doing. No
record starts while the request is up, and the port holds ``rx_ready`` low for it.

A record that has made its first read and waits for its second, as it does while
the entries register is full behind a stalled egress, gives the tables up for that
cycle. In the next cycle it repeats its first read from its held row addresses and
then makes its second read, so both halves come from the table as it stands after
the access. The access thus falls between two records, and no record sees a mix of
old and new rows. Records accepted before a write reaches the partition may use
either row, and records accepted after ``reg_ack`` use the new one. A broadcast
write follows the rule on every port.

Since the access never waits for the lookup, ``cfg_done`` follows ``cfg_valid`` by a
fixed count of partition clock edges, also while the port is stalled (see
Chimbote-A2A interface, section Register bus inside the top).

Timeouts against late reservations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A region can time out while one of its reserved descriptors is still on its way
through the seven-edge offset path. The send decision closes the round, and the
read waits until the written count equals the reserved count, so the late
descriptor is part of the beat. A reservation that comes after the decision goes to
another bank or waits for the next round. A reservation is never lost and every
offset is delivered exactly once.

Backpressure
~~~~~~~~~~~~

With ``tx_ready`` low the beat buffers stay loaded, decided regions wait for their
buffer, and open regions keep filling. Once a token's ranks can no longer be placed,
the port holds ``rx_ready`` low. Nothing in flight is dropped, and the partition
stays busy, so the root clock gate stays open. Register accesses other than context
commands complete while the port is stalled, table accesses in the same number of
cycles as on a running port.

Idle
~~~~

Each partition and the spine report a busy flag that covers every stage from the
ingress register to ``tx_valid``, including the in-flight table, the regions and the
beat buffers. The root clock gate closes only when all flags, the register port and
the command logic have been idle for 16 cycles, never with a ``tx_valid`` high, and
``rx_ready`` is low from the close request until the clock runs again. A new
``rx_valid`` or ``reg_req`` wakes it. The rules are in Chimbote-A2A clocking, section
Root clock gate.

The wake-up takes a fixed time, counted from the first ``clk`` edge that samples
``rx_valid`` high. A record offered after the root gate has closed is accepted at the
fifth ``clk`` edge after that one, since the wake passes the root gate's enable
register, the pause register and the partition's pin register. A record offered to a
partition whose own gate alone has closed while the root gate runs is accepted at the
third.

Resets
~~~~~~

The block has two reset inputs, ``rst_n`` for the core and ``reg_rst_n`` for the
register side, both active low with asynchronous assertion. Each is captured by the
two asynchronous flops of a ``reset_sync``, and both its assertion and its release
then pass through two ordinary flops of the receiving clock before any functional
logic uses it. Every functional flop has a synchronous reset. The core reset is
synchronized into ``clk`` and, separately, into ``reg_clk``, and the top pipelines
the ``clk`` copy to every partition's ``rst`` pin.

* **Core reset** returns all core state to its reset values. Records, regions and
  beat buffers in flight are lost, ``tx_valid`` is 0, ``ACTIVE_CONTEXT`` is 0,
  ``TIMEOUT`` is 256, status counters and token indexes are 0. The tables are
  memories and keep their contents. After release the allocator writes zero to all
  64 rows of the counter RAM (64 cycles, all eight macros at once) before any port
  accepts a record, so the counter RAM and the active row agree. ``rx_ready`` stays
  low until the sweep ends. The root gate and every partition gate are held open
  while the reset is asserted and for the depth of the reset pipeline after it, so
  the reset reaches every flop.
* The core reset's ``reg_clk`` copy holds the register side in reset with
  ``reg_ack`` low. The register-side flops take it at the third ``reg_clk`` edge
  after ``rst_n`` falls, after the two retiming flops of its ``reset_sync``, which
  at 100 MHz is up to 30 ns and longer than the shortest core reset. An access that
  the core finished before the reset can therefore still be acknowledged in that
  time, with its data from before the reset. A ``reg_req`` still raised at that
  edge is carried out after the core reset ends and sees the state after reset.
* **Register reset alone** returns the register side to idle with ``reg_ack`` low.
  The core is not reset and completes any access it has already started, such as a
  context command. After release the register side takes no new access until the
  core side of the register port reports, through its synchronized busy flag, that
  no access is in progress. An access cut by ``reg_rst_n`` has been carried out
  either in full or not at all.

No port accepts a transfer while the logic behind it is in reset. The outcomes seen
at the ports are listed in Chimbote-A2A interface, section Resets.

Token index
~~~~~~~~~~~

Every port keeps a 16-bit wrapping token index that advances by exactly one per
accepted record, including records that make no descriptor. The first record after
a core reset has index 0, and every applied context command, whatever context it
names, returns every port's index to 0. The receiver can then place each token by
its position in the port's record stream.

Memories
--------

The design has 72 macros. The kit ships no usable simulation model for them, so we
write our own (read data one cycle after the read edge, old data on a read of the
row written in the same cycle). Every macro sits behind a wrapper module.

.. list-table::
   :header-rows: 1

   * - Where
     - Macro
     - Wrapper
     - Count
     - Use
     - Size (um)
   * - each partition
     - fakeram7_64x28 (1RW)
     - ``table_ram``
     - 4 x 8 = 32
     - expert-to-rank table copies
     - 14.63 x 6.00
   * - each partition
     - fakeregfile_128x64 (1R1W)
     - ``bank_ram``
     - 4 x 8 = 32
     - coalescing banks
     - 8.36 x 33.60
   * - top
     - fakeregfile_64x64 (1R1W)
     - ``counter_ram``
     - 8
     - context counters
     - 8.36 x 28.00

The macros take 1,475 um2 in each partition and 1,873 um2 in the top. Their
Liberty exists for the typical corner only, so we apply a 10% derate at the other
corners, and all timing through the SRAMs is an estimate. The SRAM power used for
IR analysis is 1.2 mW per 64x64, 1.6 mW per 128x64 and 0.5 mW per 64x28, which is
8.4 mW per partition and 9.6 mW in the top.

Sizing
------

``DESTINATIONS`` moves the size more than anything else. We plan 32 and accept 24 to
48. The memory plan fits 32 exactly.

* A bank holds 128 words, which is 32 destinations of four words each.
* A counter macro row holds four 16-bit counters, so eight macros hold 32
  destinations, and its 64 rows are the 64 contexts.
* The ``COUNTER`` register stride of 32 per context holds 32 destinations.

At 24 destinations a quarter of every bank and two counter macros would go unused,
and at 48 the banks, the counter macros, the register map stride and the
``tx_dest`` width would all have to grow. The base bus would grow to 768 bits and
the spine cut to about 1,600 wires, which needs a spine of about 90 um at the same
track demand. The first synthesis counts cells at 32. The parameter then moves
within its range only where the memory plan still holds, and otherwise the planned
size is corrected in these documents.

The plan's cell estimates were 22,000 cells per partition (about 2,900 um2 of cells)
and 16,000 in the top (about 2,100 um2), 192,000 in all. The first synthesis at 32
destinations gave 37,710 cells (4,694 um2) for the partition and about 15,900 for
the top. The partition's region state, beat buffers and base and prefix registers
are what the estimate missed. Since the memory plan holds only at 32 destinations,
the parameter stays at 32 and the planned partition size is corrected to about
38,000 cells, about 320,000 cells in all.

Throughput
----------

We claim that every port accepts one record every second cycle indefinitely when
``tx_ready`` is high, for random destinations, a single destination and four fixed
destinations alike. That is 4.0 records per cycle over eight ports. The reasoning
takes each resource in turn.

* **Tables.** Four copies read four experts per cycle, which is one token every
  second cycle.
* **Allocator.** It takes all eight ports' requests in every cycle and updates all
  32 counters at once, so it never stalls a port.
* **Bank writes.** The ranks of a token write together, one per bank, and the
  set-aside ranks of a split token write one cycle later, one per bank, possibly to
  banks that the others wrote. With one token every second cycle a bank thus takes
  at most one write per cycle, which its write port allows.
* **Bank reads and egress.** A port makes at most four descriptors every second
  cycle, two per cycle. The egress sends one beat per cycle, which the four banks
  take in round-robin order, so each bank's share is 0.25 beats per cycle and its
  beats must average at least two descriptors. A read stream needs at most one read
  per descriptor. A bank takes one descriptor per token, two only when a set-aside
  rank joins it, so in the usual case its stream needs at most 0.5 reads per cycle
  and the read port does not limit. Full beats carry eight descriptors, so the risk
  is timed-out beats. With random
  destinations a destination receives about one descriptor every 16 cycles. At a
  ``TIMEOUT`` of 32 a timed-out region holds about 1.5 descriptors, which needs 0.33
  beats per cycle per bank against the 0.25 share. At 128 the same region would
  collect about eight in the window, so most regions fill before they time out.
  ``TIMEOUT`` is therefore floored at 128 at 32 destinations, and a write below 128
  stores 128.
* **Reservation.** Preferring the fullest region keeps each destination in one
  region at a time, and a region reopens as soon as its read starts. A decided
  region waits for its bank's single read stream, though, and regions of one bank
  decided close together queue there, so a token can find some of its ranks' regions
  closed. A token whose ranks cannot all take distinct banks is split over its two
  request edges and loses no cycle, since the set-aside ranks request in the cycle
  the port leaves free. Such a split places the token whenever its free slots can,
  since two request edges give every bank two writes (When a split exists, under
  Coalescing rounds).

A token waits only at a bank conflict, when a rank has no region with a free slot in
any bank, or when three of its ranks have free slots in one bank only, which no two
request edges can place. The first needs all four regions of one destination decided and waiting for
their reads at once, the second three such regions in each of three banks. The bench's
full-rate runs and streams measure the claim, and the ``make split-check`` unit check
holds ``offset_request`` to the split rule for every pattern of free banks of a
four-rank token.

The bench measures the claim in the runs ``test=workload``, ``test=single_destination``
and ``test=four_destinations``.

Budgets
-------

Every budget below is derived once here. The constraint files and the sign-off
limits take their figures from this section.

Partition pins
~~~~~~~~~~~~~~

Every partition pin toward the spine is register to register, so the 1,176 ps
period is split between the two sides. The driving side gets 40% (470 ps) and the
receiving side 60% (706 ps), because the receiving side also pays setup, the 35 ps
uncertainty and any hold buffers on the crossing. All pin budgets are measured
against the mean clock arrival at the partition's registers, not against the clock
pin, so the partition's own tree does not eat into them.

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Constraint
     - Inside the partition
   * - ``alloc_req_valid``, ``alloc_req_dest``, ``cfg_done``, ``cfg_rdata``, ``busy``
     - out
     - output delay 706 ps (60%)
     - 470 ps, clock to pin
   * - ``alloc_base``, ``alloc_prefix``, ``cfg_*`` inputs, ``rst``
     - in
     - input delay 470 ps (40%)
     - 706 ps, pin to register
   * - ``scan_in``, ``scan_out`` (shift only)
     - in, out
     - input delay 6.0 ns, output delay 4.0 ns (of 10 ns)
     - 4.0 ns pin to register, 6.0 ns clock to pin, since the lockup latch
       before ``scan_out`` opens at the falling edge
   * - ``scan_en``, ``test_mode``
     - in
     - fixed by case analysis in both modes
     - none

For hold, a spine input is constrained with an input delay of 12 ps at least. The top
register that drives it is balanced to the partitions' mean register arrival, and its
clock to output alone is more than 30 ps at FF, so the pin never changes that early. The
partition counts on 12 ps of it and the top times the rest against the partition's
timing view. Outputs and the die-edge ports keep a hold input delay of zero.

From the kit's SS Liberty a DFFHQNx1 has about 80 to 95 ps clock to output at light
load and 15 to 25 ps setup, and a BUFx4 stage costs 40 to 70 ps. A pin flop with one
buffer thus uses about 150 ps of the 470 ps output share, and an input pin with one
buffer, setup and uncertainty about 130 ps of its 706 ps share (estimates).

Station A sits beside its partition and holds the top registers of ``alloc_req_*``,
``cfg_done``, ``cfg_rdata``, ``busy`` and ``rst``. Station B sits beside its column and
drives ``alloc_base`` and ``alloc_prefix`` to two partitions across up to about 100 um
of spine. The ``cfg_*`` inputs pass no station. ``cfg_valid`` (one bit per partition),
``cfg_write``, ``cfg_table``, ``cfg_index``, ``cfg_wdata`` and ``cfg_timeout`` come from
single registers in ``register_port``, ``cfg_pause`` and ``cfg_restart`` from
``context_command``, and ``cfg_context`` from the allocator's active context. Each of
them is wired to all eight partitions, so the register bus spans the die and is the
tightest partition crossing. In run T14 flat timing left 28.5 ps of setup at SS on the
``cfg_*`` inputs of partition 7. In runs P10 and T18 the net of ``cfg_wdata[24]`` runs
240 um on M2 and misses setup flat by 160.3 ps at partition 7, 153.0 ps at partition 3
and 29.7 ps at partition 2, and every other bus endpoint meets it (Hold closure between
neighbours).

Die-edge ports
~~~~~~~~~~~~~~

The die-edge budgets are fixed by the requirements and measured against the mean
clock arrival at the registers. The partition's ``rx_*`` and ``tx_*`` pins carry the
same figures unchanged. The top's port buffer in the edge strip, about 50 ps with its
wire (estimate), therefore comes out of the partition's share, and the flat timing
run checks the sum.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside
     - Left inside
     - Use inside (estimate)
   * - ``rx_valid``, ``rx_data``
     - input delay 470 ps
     - 706 ps
     - 50 ps port buffer, 60 ps pin to register, 25 ps setup, 35 ps uncertainty
   * - ``rx_ready``
     - output delay 470 ps
     - 706 ps
     - 90 ps clock to output, 50 ps buffer, 50 ps port buffer
   * - ``tx_valid``, ``tx_data``, ``tx_count``, ``tx_dest``, ``tx_context``
     - output delay 590 ps
     - 586 ps
     - 90 ps clock to output, 50 ps buffer, 50 ps port buffer
   * - ``tx_ready``
     - input delay 590 ps
     - 586 ps
     - 50 ps port buffer, 150 ps fan-out to about 270 output flops, 100 ps
       select, 25 ps setup, 35 ps uncertainty

``tx_ready`` is the tightest die-edge path, with about 225 ps left (estimate),
because it reaches the egress output registers through logic. Inputs are driven by
BUFx4_ASAP7_75t_R. The loads are 4 fF on ``rx*`` and ``reg_*`` outputs and 10 fF on
``tx*`` outputs.

The register port has 4.5 ns in and out of its 10 ns ``reg_clk`` period, which leaves
5.5 ns inside the top for a register and a short wire at the west edge.

Clock
~~~~~

The first clock budget was estimated before any tree existed (525 ps of insertion). The
measured trees showed two faults in it. The taps came at 368.5 ps at SS (run T5), not
260 ps, and the partition's registers spread from 164.1 to 277.8 ps below its pin
(113.7 ps, run P4), which alone is more than the 100 ps flat skew limit. The budget is
therefore set from the measured parts.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget at SS
     - Measured
   * - root gate and H-tree, pin to tap
     - 280 ps
     - 368.5 ps with the tree routed among the signals (run T5); 275.4 ps and 273.6 ps on the tree's own extracted wires (runs T6 and T8, clock routing stage); 369.4 ps on the routed top (run T9, final stage); 335.0 ps with a repeater on the trunk (run T11, tap table); 337.6 ps (run T12, tap table); 343.4 ps (run T14, tap table); 334.0 ps (run T18, tap table); 343.3 ps in the first ECO balance with the wide rule kept, against 361.1 ps without it (run T15); 343.7 ps with the tap trim (run T19, tap table); 326.7 ps with an SLVT root gate (run T21, tap table)
   * - tap spread
     - 10 ps
     - 34.2 ps (run T5); 4.2 ps and 3.9 ps (runs T6 and T8, clock routing stage); 18.9 ps on the routed top with 11 tree nets open (run T8); 4.9 ps on the routed top, 5.3 ps flat with OCV (run T9); 4.1 ps on the routed top, 4.5 ps flat with OCV (run T11); 3.5 ps on the routed top, 3.8 ps flat with OCV (run T12); 14.2 ps on the routed top, 14.9 ps flat with OCV (run T14); 20.0 ps on the routed top, 21.1 ps flat with OCV (run T18); 20.4 ps on the fifth round, 7.3 ps on the routed top after the tap trim, 7.9 ps flat with OCV (run T19)
   * - partition, clock pin to its latest register
     - 290 ps
     - 277.8 ps, mean 220.6 ps (run P4); 276.5 ps, mean 206.2 ps (run P5 before its ECO); 254.0 ps, mean 206.5 ps (run P6); 251.4 ps, mean 220.5 ps (run P10); 242.3 ps, mean 205.2 ps (run P11)
   * - insertion, clock pin to the latest register
     - 570 ps, against the 595 ps limit
     - 752.2 ps flat (runs P4 and T5, latest at the counter macros); 869.3 ps flat (runs P6 and T9, latest at the counter macros); 769.0 ps flat (runs P6 and T10); 700.1 ps flat (runs P6 and T11); 708.6 ps flat (runs P6 and T12); 675.6 ps flat (runs P6 and T14); 702.8 ps flat (runs P10 and T18); 636.7 ps flat (runs P11 and T19, latest at a counter macro); 618.0 ps flat with an SLVT root gate (runs P11 and T21)
   * - partition skew, its own registers
     - 60 ps
     - 113.7 ps (run P4); 119.3 ps (run P5 before its ECO); 89.1 ps (run P6, with its skew trim); 71.8 ps (run P10); 66.4 ps (run P11)
   * - top register groups, against the partitions' mean register arrival
     - within 15 ps
     - groups 38 ps apart after the balance at global route (run T5); top registers 640.7 to 826.3 ps flat against partition registers 588.5 to 655.7 ps (run T9, balanced at global route only); top registers 505.7 to 700.1 ps flat against partition registers 551.7 to 617.9 ps (run T11, balanced on the extracted wires); top registers 507.3 to 708.6 ps flat against partition registers 554.6 to 620.2 ps (run T12); top registers 602.4 to 675.6 ps flat against partition registers 553.6 to 630.3 ps (run T14); top registers 598.1 to 702.8 ps flat against partition registers 560.5 to 624.2 ps (runs P10 and T18); top registers 569.2 to 627.7 ps flat against partition registers 570.6 to 616.9 ps, with SLVT branches (runs P11 and T19); 550.6 to 609.0 ps against 551.9 to 598.2 ps (runs P11 and T21)
   * - flat skew
     - 60 + 10 + 2 x 15 = 100 ps, the limit
     - 228.0 ps (runs P4 and T5); 280.7 ps (runs P6 and T9); 183.0 ps (runs P6 and T10); 194.4 ps (runs P6 and T11); 201.2 ps (runs P6 and T12); 122.0 ps (runs P6 and T14); 142.3 ps (runs P10 and T18); 67.4 ps (runs P11 and T19, and again in run T21)

The taps' budget follows from the tree of run T6 on its own extracted wires, with one
trunk segment and each level in its own gap of the M6 straps. The partition's skew budget leaves
the flat limit room for the taps and the top's groups. The partition's tree does not
meet it yet, even after the ECO's skew trim of run P6 (see Chimbote-A2A clocking).

On the routed top of run T9 the taps arrive at 369.4 ps, 89 ps over their budget,
although the tree's own wires gave 273.6 ps before any signal was routed. The budget
counted on the wide rule for 2.4 ohm/um on M6, which no extraction of this kit gives.
Its rules hold one resistance per layer whatever the width, so the rule lowers only the
coupling, and the 273.6 ps came from a tree with no signal beside it (Chimbote-A2A
clocking, section H-tree). Kept through routing in run T15, the rule gained 17.8 ps at
the taps. A repeater on the trunk brought
the taps to 335.0 ps (run T11), still 55 ps over. The ECO now balances the groups on the
routed wires. On run T11 the groups lie from 505.7 to 700.1 ps flat against the
partitions' 551.7 to 617.9 ps. The latest group, ``core_4``, has no delay buffer left,
and the earliest were not balanced again after the trunk's repeater. Run T12, which
balanced only ``core_6`` after a repeater on its head's net, reads 507.3 to 708.6 ps
against 554.6 to 620.2 ps. The top rebuilt in one piece (runs T13 and T14) reads 602.4 to
675.6 ps against 553.6 to 630.3 ps, and the top of the mended RTL (run T18) 598.1 to
702.8 ps against 560.5 to 624.2 ps. With SLVT register branches and the tap trim (runs
P11 and T19) the top's registers lie from 569.2 to 627.7 ps against the partitions'
570.6 to 616.9 ps, and the flat skew meets its limit at 67.4 ps. With the SLVT root gate
(run T21) every gated sink comes 19 ps earlier, and the flat insertion is 618.0 ps. The
partitions' registers then miss the limit by 3.2 ps and the allocator's by 14.0 ps, since
its groups come out 12 to 20 ps after their target at SS. The budget stands.

Root-level gating spends 28 ps of insertion ahead of the tree at SS (run T21), and the
idle limit needs it. The structure is in Chimbote-A2A clocking.

Power and area
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Budget
     - Derivation
   * - static IR drop
     - 2.0% top, 0.5% partition
     - the drops of the two levels add, to at most 2.5% per rail
   * - SLVT share
     - at most 25% of cells
     - from the switch's leakage budget. RVT is the primary flavour, and LVT and
       SLVT are for repair.
   * - hold buffers
     - under 8% of cell area
     - every partition crossing and scan stitch is a hold path under OCV
   * - idle power
     - at most 15% of full load
     - with the root gate closed only leakage (about 2% of full load, estimate),
       the free-running branch and its registers remain
   * - partition utilization
     - 54% after routing
     - 112 x 80 um core, see Chimbote-A2A floorplan, section Partition size
   * - plain channels
     - at most 12 um
     - we plan 10 um

None of these has been measured. The utilization is checked on the routed
partition, and the outline is fixed at RTL freeze from the measured area.

Verification
------------

The testbench is written from this specification and Chimbote-A2A interface by
someone other than the RTL author, against the reference model. It tests the
partition where it stands, through the top. Its runs are these.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``test=workload``
     - all eight ports at full rate, random destinations, ``TIMEOUT`` at its floor
       of 128, prints ``FIGURE sustained_tokens_per_cycle`` (target 4.0) and gives
       the activity for power
   * - ``test=single_destination``
     - full rate, every rank the same destination (target 4.0), and a seeded random
       stream on every port taken every second cycle
   * - ``test=four_destinations``
     - full rate, four fixed destinations (target 4.0), every assignment of ranks to
       banks kept on every port, and records on every port taken every second cycle
       while bank 0 reads sixteen full regions, while split tokens wait for three
       read streams and while banks 0 and 1 read 31 full regions
   * - ``test=idle``
     - clock gating, last beats held by backpressure across the idle point, a lone
       record after a gap, a reset and a first record while the gate is closed
   * - ``test=backpressure``
     - ``tx_ready`` low in bursts, no beat lost or repeated
   * - ``test=errors``
     - invalid entries, ranks of ``DESTINATIONS`` or more, excess ranks, empty tokens
   * - ``test=context``
     - context switch and context reset in mid-traffic, then five commands back to
       back in traffic, each request raised in the first ``reg_clk`` cycle after the
       previous ``reg_ack`` falls
   * - ``test=core_reset``
     - core reset alone in mid-traffic, with a register read in progress, and an
       access in the first cycle after it ends; a context switch raised in the first
       ``reg_clk`` cycle after a short core reset, carried out after the counter
       sweep while every port offers records from the first cycle
   * - ``test=register_reset``
     - register reset alone during a context command, and an access in the first
       cycle after it ends
   * - ``test=timeout``
     - sparse traffic at short legal ``TIMEOUT``, reservations around the timeout,
       and isolated lone descriptors at ``TIMEOUT`` 128, 300 and 1023 and in chains at
       128, with and without port 0 at full rate, each checked against its exit window,
       then split tokens at every send decision, with each lone descriptor held to the
       bound of Egress
   * - ``test=register_map``
     - every register, reset values, unmapped addresses, the ``TIMEOUT`` floor
   * - ``test=table_race``
     - table writes against lookups on the same port, and table accesses to a port
       stalled by backpressure

The scoreboard checks that every (token, kept rank) pair yields exactly one
descriptor, and that per context and destination the offsets are exactly 0 to N - 1,
each once.

``test=table_race`` begins with table accesses to a port stalled by backpressure. With
``tx1_ready`` held low, port 1 is offered records whose eight experts all name one
destination, and it stops taking them after about 80, once its regions, beat buffers
and pipeline are full. One record has then made its first table read and waits for its
second. Three hundred cycles later we read ``TABLE[1][r]``, and in two more rounds from
idle we write ``TABLE[1][r]`` and ``TABLE_BROADCAST[r]``. Each access must be
acknowledged within the ordinary limit of Chimbote-A2A interface while ``tx1_ready``
stays low (Backpressure). The read must return the row, and the writes must follow
Table access during traffic. The new row names another rank for every expert it holds,
so a record that mixed the two rows would send descriptors to both ranks, and the
scoreboard names such a record. When ``reg_ack`` does not come in time, the bench raises
``tx1_ready`` so that the run can go on, and prints how many ``reg_clk`` cycles later the
acknowledge came.

Within a round a rank must keep its fullest region whatever its place in the merge
order, since its regions in the other banks are still empty. We check this on every port
in five rounds of ``test=four_destinations``. The first record of a round spreads fresh
ranks over the banks, and seven more name the same ranks in other orders, so that four
rounds of four ranks ask for all 24 assignments of ranks to banks and a fifth round asks
for the six assignments of three ranks. Each round must leave by count, as one full beat
per rank and port, within ``TIMEOUT``. When no assignment gives every rank its fullest
region, the ranks compete and the specification leaves the choice to the RTL, so no
check looks at it.

With every ``txP_ready`` high and no register traffic a port must take exactly one
record every second cycle (Chimbote-A2A interface, Valid and ready). We check this
record by record on all eight ports at once. Each port is offered its own records in
every cycle, and the bench fails every record that follows the one before on its port
by other than two cycles. The partitions are alike, but a fault may sit in one of them
alone, so every stream runs on every port.

At the end of ``test=four_destinations`` every port gets eight rounds of sixteen
single-rank records for destinations 8 to 23 at ``TIMEOUT`` 1023, with tables that map
expert x to rank x for x below 32. Each destination's first descriptor takes bank 0 and
the rest follow it, so the eighth round fills sixteen bank 0 regions within 32 cycles,
and bank 0 reads them one at a time. The next record has ranks 20, 21, 22 and 23, which
need four banks while their bank 0 regions wait for their reads, and 171 single-rank
records for destinations 0 to 7 follow it.

A second stream at the same ``TIMEOUT`` splits tokens of four, three and two ranks. Its
records have three ranks, and each of destinations 8 to 23 comes first, second and
third in turn, so every one of them keeps a region in each of banks 0, 1 and 2. At the
end of a round rank 25 comes first and then second, and rank 24 first, so rank 25 keeps
regions in banks 0 and 1 and rank 24 in bank 0. The eighth round fills all these
regions within 36 cycles and the three read streams fall behind. The regions that
filled last are still closed when three records follow, and each of them is split.

.. list-table::
   :header-rows: 1

   * - Ranks in merge order
     - Banks free to each rank
     - Split
   * - 24, 25, 23, 22
     - 1 to 3, 2 and 3, 3, 3
     - 24, 25 and 23 take banks 1, 2 and 3, the one way to place them, and 22 is set
       aside
   * - 21, 26, 20
     - 3, all, 3
     - 21 and 26 take distinct banks and 20 is set aside
   * - 19, 18
     - 3, 3
     - 19 takes bank 3 and 18 is set aside

Sixty-four single-rank records for destinations 0 to 7 follow. The split records'
descriptors must each arrive once, and every record must still follow the one before by
two cycles.

A third stream at the same ``TIMEOUT`` keeps every destination in banks 0 and 1. Its
records have two ranks that step round destinations 8 to 23, each destination named
second and then first, and the first rank of a record takes the fuller of its bank 0 and
bank 1 regions. Seven rounds less their last record leave seven reservations in each of
these regions, six in bank 1 of destination 23, and nothing in banks 2 and 3. Sixteen
records then name each pair of neighbouring destinations in both orders and fill the
regions about one per cycle, destinations 20 to 23 last. Banks 0 and 1 each read theirs
one at a time in destination order, about five cycles each, so the regions of
destinations 20, 21 and 22 are still closed when a record of ranks 20, 21, 22 and 0
follows. These three ranks have only banks 2 and 3 free, so the record keeps its port's
rate only by using both of its request edges, ranks 20 and 21 in banks 2 and 3 with rank 0
at the first and rank 22 at the second. Sixty-four single-rank records for destinations 0
to 7 follow.

At the end of ``test=single_destination`` every port gets 10,000 records at ``TIMEOUT``
256 with the same tables, half with eight random experts below 32 and half with four
distinct random ranks. Port p draws its stream from a fixed seed plus p. The seed was
chosen because the RTL frozen for Release 1.0 stalls in the stream it gives, now that of
port 0, and ``+stream_seed`` replaces it.

A lone descriptor must reach ``tx_valid`` between ``TIMEOUT`` and ``TIMEOUT`` + 286
cycles after its record was accepted, under the conditions that Egress states. We hold
an isolated lone descriptor, one that is alone in its partition from acceptance until its
beat is taken, to a much tighter window, derived here from the pipeline.

A region's age counts in ticks of 8 cycles, so ``TIMEOUT`` bits 2 to 0 are not used.
With its first reservation the region stores the tick at which the round expires, which
is floor(``TIMEOUT`` / 8) ticks after the first tick following the edge that takes the
reservation. The round therefore expires 8 x floor(``TIMEOUT`` / 8) + 1 to
8 x floor(``TIMEOUT`` / 8) + 8 edges after that edge, depending only on where the
reservation falls in the tick. An isolated descriptor with no table access during its
lookup waits for no landing, other region, set-aside rank or round-robin, so every other
stage takes a fixed number of edges. The table counts them with ``tx_ready`` high, from
the edge that accepts the record (edge 0) and from the edge at which the round expires
(edge X).

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
     - Unit
   * - 0
     - ingress register
     - ``record_ingress``
   * - 1
     - first table read, experts 0 to 3
     - ``rank_lookup``
   * - 2
     - second table read, first half of the entries register
     - ``rank_lookup``
   * - 3
     - second half of the entries register
     - ``rank_lookup``
   * - 4
     - first occurrences
     - ``rank_merge``
   * - 5
     - token register with the request lanes
     - ``rank_merge``
   * - 6
     - head entry
     - ``offset_request``
   * - 7
     - region lookup
     - ``offset_request``
   * - 8
     - request register, edge 0 of the offset latency
     - ``offset_request``
   * - 9
     - region state takes the reservation and its expiry tick
     - ``descriptor_coalescer``
   * - X
     - round expired, at an age tick
     - ``descriptor_coalescer``
   * - X + 2
     - send decision
     - ``descriptor_coalescer``
   * - X + 3
     - read started, the beat of one loaded into its beat buffer
     - ``descriptor_egress``
   * - X + 4
     - ``tx_valid`` and the beat in the egress registers
     - ``descriptor_egress``
   * - X + 5
     - beat taken
     - port

The send decision trails the expiry by two edges, so that a token that looked the region
up before the expiry was visible still joins the closing round. The fixed part is thus
9 edges up to the reservation and 5 edges from the expiry to the transfer. The
descriptor leaves 8 x floor(``TIMEOUT`` / 8) + 15 to 8 x floor(``TIMEOUT`` / 8) + 22
cycles after its record was accepted, a window of one tick.

One case adds a cycle. A partition's clock gate drops ``rx_ready`` one edge before it
stops. A record accepted on that last edge reopens the gate, but the partition misses
the edge after it, so the descriptor leaves one cycle later. The ports do not show when
a partition's gate closes, so the bench allows that cycle for every isolated lone
descriptor. Its window is 8 x floor(``TIMEOUT`` / 8) + 15 to
8 x floor(``TIMEOUT`` / 8) + 23 cycles after acceptance, one tick and one cycle wide.

The ``test=timeout`` run checks every isolated lone descriptor against this window. It
replaces the bench's earlier rule, which checked only that the isolated descriptors lay
within one tick of each other. A fault that moves every expiry by a whole tick kept that
spread and passed the earlier rule, and it now fails. The run sends 204 isolated lone
descriptors. Twenty-four follow long idle gaps at ``TIMEOUT`` 128, 300 and 1023. The rest
come in chains at 128, in which each record on a port follows the exit of the one before
by one cycle more, first on all eight ports and then on ports 1 to 7 while port 0 runs
at full rate and keeps the root gate open. In that second sweep each chain has one
record that meets the last edge of its partition's gate.

.. list-table::
   :header-rows: 1

   * - Cycles past 8 x floor(``TIMEOUT`` / 8)
     - 15
     - 16
     - 17
     - 18
     - 19
     - 20
     - 21
     - 22
     - 23
   * - Isolated lone descriptors
     - 23
     - 17
     - 34
     - 0
     - 35
     - 12
     - 68
     - 8
     - 7

Offers while a partition's clock runs meet ``rx_ready`` only every second cycle and step
the reservation through the tick two cycles at a time, and no offer of the run lands on
the point of the tick that gives 18.

A core reset starts every partition's age tick at one phase, and the tick stops only
while the partition's gate is closed. Partitions that have seen the same records since
the reset therefore tick in step. Near the end of ``test=timeout`` a core reset is followed
by two rounds in which port 1 runs at full rate for 301 and then 166 cycles, keeping the
root gate open while the other partitions' gates close. One lone record is then offered
to each of the other seven ports in one cycle, and their descriptors must leave on one
phase of the eight-cycle tick. A partition gate that stays open while idle, or a tick
one cycle off, puts its partition out of step.

The run ends with split tokens at every send decision on port 4, at ``TIMEOUT`` 128 and
with the tables of the one-port streams above. Four seed records of ranks 0 to 3 leave
one descriptor each in bank 0, and eight rounds of ranks 4 to 7 fill those ranks' bank 0
regions just as the seeds' rounds expire. The next record, of ranks 4 to 7, is split, and
its set-aside rank requests at the edge of the seeds' decision. The 200 records of ranks
0 to 3 that follow find bank 0 expired for all four ranks and split too, so a set-aside
rank waits at every later decision, and a decision put off to the next tick would be put
off at every tick. We place the records on the edges of the pipeline table above, with
the tick phase taken from a lone probe. The port takes records only at every second
edge, and when their parity is wrong we read its table, which holds ``rx_ready`` low and,
depending on where the read falls, moves them by one cycle. Every lone descriptor of the
port must meet the bound of Egress. The seeds reach ``tx_valid`` 167 cycles after
acceptance, while a coalescer that skips the put-off decision keeps them for 469 to 472
cycles.

Whether the root clock gate closes shows at the ports only in the wake-up times given under
Idle. ``test=idle`` checks both waits exactly, acceptance at the fifth edge for a record
after the root gate has closed and at the third for a record on a quiet port beside busy
ones. A root gate that never closes gives the third edge in the first case. A gate held
open at its cell, with its enable logic and the pause working, gives the same waits as a
good one and is seen only
by a probe of the root gate wrapper (``u_root_clock.u_root_gate``), built only by hand
with ``+define+ROOT_GATE_PROBE``. The probe checks the gate's enable against Idle and
Resets (open during the core reset and for the reset pipeline and counter sweep
after it, whenever a ``tx_valid`` is high or records are in flight, and for 16
cycles after any activity at the ports; closed once everything has been idle for
the 16 cycles plus 8 cycles of enable latency, with no edge of the gated clock).
``+root_gate_force=open`` or ``+root_gate_force=closed`` forces the enable to show
the check failing. No run of ``design.json`` carries it: sign-off forbids a bench
that reaches inside the design, and the mutant and gate-level runs simulate a flat
netlist in which that instance path does not exist.

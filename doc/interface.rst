Chimbote-A2A interface
======================

This document gives everything seen at the ports of ``chimbote_a2a`` and at the pins
of ``dispatch_partition``, the register map, and the outcome wherever requests can
meet on one address or resource. A testbench is written from it. The function
behind the ports is in Chimbote-A2A specification.

Conventions
-----------

* Bit 0 is the least significant bit. Every port is a scalar or a packed vector.
* Every input is sampled at the rising edge of its clock (column Clock below), and
  every output changes only after a rising edge of its clock.
* In ``func`` mode every output comes from a register, so no output depends
  combinationally on any input.
* ``P`` stands for the port number 0 to 7 in the per-port names (``rx0_valid`` to
  ``rx7_valid``).
* A record is *accepted* at the ``clk`` edge where it transfers.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 59

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 850 MHz (1.176 ns) in ``func``, scan shift clock (10 ns) in
       ``shift``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asynchronous assertion
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, any frequency up to 100 MHz, at any phase against
       ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register side reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan, opens every clock gate, 0 in ``func``
   * - ``scan_in``
     - in
     - 11
     - ``clk``, bit 10 ``reg_clk``
     - chain inputs, bits 0 to 3 north row, 4 to 7 south row, 8 and 9 spine,
       10 ``reg_clk`` chain
   * - ``scan_out``
     - out
     - 11
     - ``clk``, bit 10 ``reg_clk``
     - chain outputs, same numbering. They have no function in ``func`` and are 0 in
       the RTL
   * - ``rxP_valid``
     - in
     - 1
     - ``clk``
     - record offered
   * - ``rxP_ready``
     - out
     - 1
     - ``clk``
     - record accepted at an edge where ``rxP_valid`` and ``rxP_ready`` are both high
   * - ``rxP_data``
     - in
     - 64
     - ``clk``
     - the record, see Field layouts
   * - ``txP_valid``
     - out
     - 1
     - ``clk``
     - beat offered, held with its data until accepted
   * - ``txP_ready``
     - in
     - 1
     - ``clk``
     - fabric accepts the beat
   * - ``txP_data``
     - out
     - 256
     - ``clk``
     - descriptors of the beat, see Field layouts
   * - ``txP_count``
     - out
     - 4
     - ``clk``
     - descriptors in the beat, 1 to 8
   * - ``txP_dest``
     - out
     - 5
     - ``clk``
     - destination rank of every descriptor in the beat
   * - ``txP_context``
     - out
     - 6
     - ``clk``
     - dispatch context of every descriptor in the beat
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - four-phase request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 write, 0 read, stable while ``reg_req`` is high
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - word address, stable while ``reg_req`` is high
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data, stable while ``reg_req`` is high
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - rises when the access is done, falls after ``reg_req`` falls
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(``scan_en`` = 1, ``test_mode`` = 1). The port budgets are in Chimbote-A2A
specification, section Budgets.

Partition pins
--------------

Every pin toward the spine is registered on the partition side, with a flop
directly behind each input and a flop directly driving each output. The ingress and
egress pins follow the die-edge rules of Protocols below. All pins except the scan
pins are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 12 55

   * - Pin
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - inner, middle
     - partition clock, a tap of the top's H-tree
   * - ``rst``
     - in
     - 1
     - inner
     - core reset, active high, synchronous, pipelined by the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - inner
     - scan controls as at the top
   * - ``scan_in``
     - in
     - 4
     - west
     - four chain inputs
   * - ``scan_out``
     - out
     - 4
     - east
     - four chain outputs, each from a lockup latch, 0 in the RTL
   * - ``rx_valid``, ``rx_data``
     - in
     - 1, 64
     - outer, west half
     - the port's ingress
   * - ``rx_ready``
     - out
     - 1
     - outer, west half
     - the port's ingress
   * - ``tx_valid``, ``tx_data``, ``tx_count``, ``tx_dest``, ``tx_context``
     - out
     - 1, 256, 4, 5, 6
     - outer, east half
     - the port's egress
   * - ``tx_ready``
     - in
     - 1
     - outer, east half
     - the port's egress
   * - ``alloc_req_valid``
     - out
     - 4
     - inner
     - request lane k valid, lanes are the token's kept ranks in merge order,
       packed from lane 0; the one or two set-aside ranks of a split token request
       on their own lanes one cycle later
   * - ``alloc_req_dest``
     - out
     - 20
     - inner
     - destination of lane k in bits 5k+4..5k
   * - ``alloc_base``
     - in
     - 512
     - inner
     - base of destination d in bits 16d+15..16d, the active row before the
       requests of its cycle
   * - ``alloc_prefix``
     - in
     - 96
     - inner
     - this port's prefix for destination d in bits 3d+2..3d
   * - ``cfg_valid``
     - in
     - 1
     - inner
     - one-cycle pulse, a register access for this partition
   * - ``cfg_write``
     - in
     - 1
     - inner
     - 1 write, 0 read
   * - ``cfg_table``
     - in
     - 1
     - inner
     - 1 table row, 0 ``PORT_STATUS`` register
   * - ``cfg_index``
     - in
     - 6
     - inner
     - table row 0 to 63, or status register 0 to 15
   * - ``cfg_wdata``
     - in
     - 32
     - inner
     - write data
   * - ``cfg_done``
     - out
     - 1
     - inner
     - one-cycle pulse, access done
   * - ``cfg_rdata``
     - out
     - 32
     - inner
     - read data, valid with ``cfg_done``
   * - ``cfg_context``
     - in
     - 6
     - inner
     - active context, stable while the partition holds work
   * - ``cfg_timeout``
     - in
     - 10
     - inner
     - ``TIMEOUT``
   * - ``cfg_pause``
     - in
     - 1
     - inner
     - hold ``rx_ready`` low (context command, reset sweep, idle close request)
   * - ``cfg_restart``
     - in
     - 1
     - inner
     - one-cycle pulse, return the token index to 0
   * - ``busy``
     - out
     - 1
     - inner
     - work held anywhere from the ingress register to ``tx_valid``

Protocols
---------

Valid and ready
~~~~~~~~~~~~~~~

``rx`` and ``tx`` are valid/ready interfaces. A transfer happens at every ``clk``
edge where valid and ready are both high. The sender never drops valid or changes
its data before the transfer, and the receiver may raise or drop ready at any edge.

* On ``rxP`` the bench is the sender. ``rxP_ready`` is never high at two
  consecutive edges, and every record offered while it is high is taken. Over any
  long interval a port accepts at most one record every second cycle. With every
  ``txP_ready`` high and no register traffic, it accepts exactly one record every
  second cycle indefinitely. The one exception is a bank conflict, where the bank
  read queues leave a rank of a token no free slot in any bank, or three of its
  ranks free slots in one and the same bank only (Chimbote-A2A specification,
  section Throughput).
* ``rxP_ready`` is low while the core is in reset and until the counter sweep after
  it ends, during a pause (context command or idle close request), for the cycles a
  register access holds that port's table, and while the next token cannot reserve
  its slots.
* On ``txP`` the design is the sender. ``txP_valid`` and the beat fields stay
  unchanged from the edge where ``txP_valid`` rises until the transfer. A new beat
  may follow at the next edge. ``txP_ready`` may be high while ``txP_valid`` is low.

Four-phase register handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable, and waits for ``reg_ack`` = 1. It takes ``reg_rdata``, lowers ``reg_req``,
waits for ``reg_ack`` = 0, and only then starts the next access. So at most one
access is in progress at a time. ``reg_rdata`` is valid while ``reg_ack`` is high
after a read, and its value outside that window is not specified.

An ordinary access completes within 100 ``reg_clk`` cycles. A context command
waits for every port to drain, including open regions that must first reach their
timeout, so with every ``txP_ready`` high it takes up to about ``TIMEOUT`` + 300
``clk`` cycles longer. Under backpressure it waits as long as the fabric holds the
beats. Open regions are never sent early for a command.

Register bus inside the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top drives ``cfg_valid`` as a one-cycle pulse with ``cfg_write``, ``cfg_table``,
``cfg_index`` and ``cfg_wdata`` valid in that cycle, and sends no second
``cfg_valid`` to a partition before that partition's ``cfg_done``. ``cfg_done`` is a
one-cycle pulse a fixed number of partition clock edges after the edge at which the
partition samples ``cfg_valid``, with ``cfg_rdata`` in the same cycle.

.. list-table::
   :header-rows: 1

   * - Access
     - ``cfg_done`` high from
   * - ``PORT_STATUS`` read or write
     - the first edge after the sampling edge
   * - table write, own or broadcast
     - the second edge
   * - table read
     - the third edge

A table access takes the tables at once, whatever the lookup is doing, so the counts
hold while the port is stalled. They also hold while the partition's clock gate is
closed, since the ``cfg_*`` pin registers run on the ungated clock and open the gate
for the next edge. A broadcast table write pulses ``cfg_valid`` at all eight
partitions in one cycle and completes when all eight ``cfg_done`` pulses have been
seen. ``cfg_restart`` is pulsed only while ``cfg_pause`` is high and the partition is
idle.

Offset path at the partition pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request that leaves the partition's ``alloc_req_*`` register at edge t has its
base and prefixes on the partition's ``alloc_base``/``alloc_prefix`` input
registers at edge t + 5. The base is the active row before the requests of the
allocator cycle, and the prefix for destination d is the number of lower-numbered
ports requesting d in that cycle. The partition adds them into a 16-bit offset.

Field layouts
-------------

.. list-table:: Record (``rxP_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 8i+7..8i
     - expert ID i (i = 0 to 7), expert 0 first in merge order

.. list-table:: Table row (``TABLE``, 28 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 27
     - entry 3 valid
   * - 26..21
     - entry 3 rank
   * - 20
     - entry 2 valid
   * - 19..14
     - entry 2 rank
   * - 13
     - entry 1 valid
   * - 12..7
     - entry 1 rank
   * - 6
     - entry 0 valid
   * - 5..0
     - entry 0 rank

Entry j sits in bits 7j+6..7j as ``{valid, rank[5:0]}``. Expert x of a port's
records uses row x[7:2], entry x[1:0] of that port's table.

.. list-table:: Descriptor (32 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 31..16
     - token index
   * - 15..0
     - offset

.. list-table:: Beat (``txP_*``)
   :header-rows: 1

   * - Field
     - Meaning
   * - ``txP_data[32i+31:32i]``
     - descriptor i for i below ``txP_count``, packed from descriptor 0. The
       positions at and above ``txP_count`` have no meaning and must be ignored.
   * - ``txP_count``
     - 1 to 8
   * - ``txP_dest``
     - destination rank of every descriptor in the beat
   * - ``txP_context``
     - context that was active when the descriptors' records were accepted

Register map
------------

Addresses are 16-bit word addresses and data is 32 bits. Reserved bits read 0 and
writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 17 16 13 11 43

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - RO
     - 0xC4A2_0020
     - bits 31..8 are 0xC4A200, bits 7..0 are ``DESTINATIONS`` (0x20)
   * - 0x0001
     - ``ACTIVE_CONTEXT``
     - RW [5:0]
     - 0
     - a write is a context switch command, acknowledged after it is applied.
       A read returns the active context.
   * - 0x0002
     - ``CONTEXT_RESET``
     - WO [5:0]
     - none
     - a write clears the 32 counters of that context, acknowledged after it is
       applied. Reads return 0.
   * - 0x0003
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] sticky unmapped-address error and [1] sticky counter overflow, each
       cleared by writing 1. [2] busy (any partition or the allocator holds work),
       read only.
   * - 0x0004
     - ``TIMEOUT``
     - RW [9:0]
     - 256
     - coalescing timeout in ``clk`` cycles. A write below 128 stores 128.
   * - 0x1000 + 32c + d
     - ``COUNTER[c][d]``
     - RO [15:0]
     - 0
     - next free offset of destination d (0 to 31) in context c (0 to 63)
   * - 0x4000 + 16p + n
     - ``PORT_STATUS[p][n]``
     - RO
     - 0
     - per-port registers of port p (0 to 7), see below. n = 7 to 15 are
       unmapped.
   * - 0x8000 + 256p + r
     - ``TABLE[p][r]``
     - RW [27:0]
     - undefined
     - row r (0 to 63) of port p's expert table. r = 64 to 255 are unmapped.
   * - 0x8800 + r
     - ``TABLE_BROADCAST[r]``
     - WO [27:0]
     - none
     - writes row r (0 to 63) of all eight ports' tables. Reads return 0 and are
       not errors. r = 64 to 255 are unmapped.

.. list-table:: ``PORT_STATUS[p][n]``
   :header-rows: 1

   * - n
     - Name
     - Bits
     - Counts
   * - 0
     - ``TOKENS``
     - [15:0]
     - records accepted
   * - 1
     - ``DESCRIPTORS``
     - [15:0]
     - descriptors sent on ``txP``
   * - 2
     - ``BEATS``
     - [15:0]
     - beats sent on ``txP``
   * - 3
     - ``EXCESS_RANK``
     - [15:0]
     - tokens with more than four distinct ranks
   * - 4
     - ``UNMAPPED_EXPERT``
     - [15:0]
     - experts skipped (valid = 0 or rank of ``DESTINATIONS`` or more), once per
       expert position
   * - 5
     - ``EMPTY_TOKEN``
     - [15:0]
     - tokens with no valid rank
   * - 6
     - ``PORT_STATE``
     - [1:0]
     - [0] busy. [1] is 1 while ``rxP_ready`` is held low by a context command,
       the counter sweep after a core reset or an idle close request.

The counters 0 to 5 wrap at 16 bits and are cleared only by the core reset.

Every other address is unmapped. An access to it is acknowledged, a read returns
0, a write is ignored, and either sets ``STATUS[0]``. The unmapped ranges are 0x0005
to 0x0FFF, 0x1800 to 0x3FFF, n = 7 to 15 inside 0x4000 to 0x407F, 0x4080 to 0x7FFF,
rows 64 to 255 of every table port, 0x8840 to 0x88FF and 0x8900 to 0xFFFF. A write
to a read-only register (``ID``, ``COUNTER``, ``PORT_STATUS``, ``STATUS[2]``) is
acknowledged and ignored without an error. A read of a write-only register returns
0 without an error.

The tables are memories and are neither reset nor initialized, so the bench writes
every row of every port's table before it sends records. A read of a row never
written returns an unknown value.

Function seen at the ports
--------------------------

These are the rules a scoreboard checks.

* Each (token, kept rank) pair yields exactly one descriptor on the same port's
  ``txP``, with ``txP_dest`` = the rank, ``txP_context`` = the context active when
  the record was accepted, and the record's token index.
* Ranks are kept by the rule of Chimbote-A2A specification, section Merge (expert
  order, duplicates merged, skipped entries counted, at most four distinct).
* For each context and destination the offsets handed out are exactly 0, 1, 2 and
  so on in allocation order, modulo 2^16. Between two context commands, one port's
  offsets for one destination follow the order of its token indexes. A wrap of a
  counter sets ``STATUS[1]``.
* The token index counts accepted records per port from 0, modulo 2^16, including
  records that make no descriptor. It returns to 0 after a core reset and after
  every applied context command.
* A descriptor is lone when it is alone in its beat or is the first descriptor of a
  round that times out. With ``txP_ready`` high from the acceptance of its record
  until its beat is taken, a lone descriptor reaches ``txP_valid`` no earlier than
  ``TIMEOUT`` and no later than ``TIMEOUT`` + 286 ``clk`` cycles after the acceptance.
  Chimbote-A2A specification, section Egress, derives the bound and names the
  traffic that it does not cover. Timed-out beats carry 1 to 8 descriptors.
* The order of beats, and of descriptors inside a beat, is free.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two ports request one destination in one allocator cycle
     - The lower port number gets the lower offset, and the offsets are
       consecutive. The ports' pipelines to the allocator can differ by a stall, so
       the bench checks this through the counting rule rather than by cycle.
   * - A table write against lookups on the same port
     - The write is applied between two records of that port, so no record sees a
       mix of old and new rows. Records accepted before the write reaches the
       partition use the old or the new row (order free). Records accepted after
       ``reg_ack`` use the new row. ``rxP_ready`` may drop for the cycle the table
       is busy. The write takes the table at once, also while the port is stalled
       by ``txP_ready``. A broadcast write follows the same rule on each port, and
       the ports may switch at different records. A table read takes the table the
       same way.
   * - A register read of the active context's counter during traffic
     - Returns the value the counter held at some cycle between the request and
       the acknowledge. Reads are served from the counter RAM, which follows every
       update within two cycles.
   * - A register read of a status counter during traffic
     - Returns its value at some cycle between the request and the acknowledge.
   * - A context command during traffic
     - Every port holds ``rxP_ready`` low from the pause until the command is
       applied. Records accepted before the pause complete under the old context
       and old-context offsets, and every beat of the old context is sent before
       the first record of the new context is accepted. Records accepted after the
       pause ends use the new context (or the cleared counters of a context
       reset), and their token indexes start at 0. ``reg_ack`` rises after the pause is
       released, so records may be accepted before ``reg_ack``.
   * - A timeout against a late reservation
     - The send decision closes the round. A descriptor reserved before it is
       sent in that beat, a reservation after it goes to another bank or waits.
       No reservation is lost and every offset is delivered exactly once.
   * - A ``TIMEOUT`` write during traffic
     - Rounds open at the write may be timed against the old or the new value.
       The latency bound holds for records accepted after ``reg_ack``.
   * - A counter wrap in the cycle of a write of 1 to ``STATUS[1]``
     - The wrap wins and ``STATUS[1]`` stays set.
   * - A register access during a core reset
     - ``reg_ack`` is 0 from the third ``reg_clk`` edge after ``rst_n`` falls. An
       access acknowledged before that edge was carried out before the reset. A
       ``reg_req`` still raised at that edge is carried out after the core reset
       ends and sees the state after reset. If ``reg_ack`` was high, it falls, and a
       master that still holds ``reg_req`` sees the access carried out again.
   * - A register reset alone during a context command
     - The register side goes idle with ``reg_ack`` low. The core completes the
       command if it had started it, so the access is carried out in full or not
       at all (a read of ``ACTIVE_CONTEXT`` tells which). After ``reg_rst_n`` rises
       the register side takes no new access until the core side of the register
       port has no access in progress. A ``reg_req`` held high across the reset is
       then carried out as a new access.
   * - A record offered while the root clock gate closes
     - ``rxP_ready`` is low from the close request. The offered ``rxP_valid`` wakes
       the clock, and when nothing else holds ``rxP_ready`` low the record is
       accepted at the fifth ``clk`` edge after the first edge that samples
       ``rxP_valid`` high. A record on a port whose partition gate alone has closed
       is accepted at the third.
   * - ``txP_ready`` low during a context command
     - The command waits until the beats are taken.

Resets
------

No port accepts a transfer while the logic behind it is in reset. Both clocks must
run during any reset. ``rst_n`` is held low for at least 16 ``clk`` cycles, and for
three ``reg_clk`` cycles as well when ``reg_clk`` runs below 35 MHz. ``reg_rst_n`` is
held low for at least 16 ``reg_clk`` cycles. The ``clk`` outputs reach the values
below within that time. ``reg_ack`` reaches 0 at the third ``reg_clk`` edge after
``rst_n`` falls, since the core reset passes two retiming ``reg_clk`` flops first,
which at 100 MHz can take up to 30 ns. Records and beats in flight when ``rst_n``
falls are lost, including records accepted in the few cycles before the reset
reaches the partitions.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Item
     - Core reset alone (``rst_n`` low)
     - Register reset alone (``reg_rst_n`` low)
   * - ``rxP_ready``
     - 0 until the counter sweep after release ends
     - unaffected, traffic continues
   * - ``txP_valid``
     - 0, beats in flight lost
     - unaffected
   * - ``reg_ack``
     - 0 from the third ``reg_clk`` edge after ``rst_n`` falls (the register side is
       held in reset by the core reset). An access acknowledged before that edge
       was carried out before the reset, with its data from before the reset.
     - 0
   * - core state
     - ``ACTIVE_CONTEXT`` 0, ``TIMEOUT`` 256, ``STATUS`` 0, status counters 0, token
       indexes 0, counters of all 64 contexts 0 after the sweep
     - unaffected, an access already started on the core side completes
   * - tables
     - keep their contents
     - keep their contents
   * - first access after release
     - A record offered in the first cycle after ``rst_n`` rises is accepted within
       128 ``clk`` cycles of the release. A register access is carried out after
       the reset and sees the state after reset.
     - An access started in the first ``reg_clk`` cycle after ``reg_rst_n`` rises
       is carried out once the core side of the register port has no access in
       progress.

A core reset while the root clock gate is closed still reaches every flop, because
the reset opens every clock gate while it is asserted and for the depth of the reset
pipeline after it.

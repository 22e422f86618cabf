Chimbote-A2A integration
========================

This note is for the team that places ``chimbote_a2a`` in the switch. The block is one
slice of the mixture-of-experts dispatch engine in ASAP7 for 850 MHz. It holds eight
hardened ``dispatch_partition`` instances, one per switch port, in two rows of four,
and a spine between them with the offset allocator, its eight counter macros, the
pipeline stations, the register port and the root clock gate. The function is in
Chimbote-A2A specification, the ports and registers in Chimbote-A2A interface, and the
clock, reset and scan structure in Chimbote-A2A clocking.

The block is not signed off. The figures below come from the present databases, the
partition of run P4 and the top of run T5, and each names its run. Figures marked
*hand-off* were taken by the hand-off sessions from those same databases. Section Open
items lists what still misses. The views are made by ``make handoff`` and listed with
their checksums in the hand-off's manifest.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Top (``chimbote_a2a``)
     - Partition (``dispatch_partition``)
   * - layout
     - assembled GDS with all eight partitions, and the top level alone with an empty
       partition cell
     - GDS
   * - abstract
     - LEF, signal pins on the die edges, VDD and VSS as the M9 mesh straps
     - LEF
   * - timing
     - Liberty at SS, TT and FF, one corner a session, func constraints and extracted
       parasitics
     - Liberty at SS, TT and FF, made the same way
   * - netlist
     - gate level, the partitions as instances
     - gate level
   * - parasitics
     - SPEF under each corner's name
     - SPEF under each corner's name
   * - constraints
     - ``func`` and ``shift`` SDC
     - ``func`` and ``shift`` SDC
   * - other
     - pins by edge, bump points, scan chains, H-tree script and tap table
     - mean register arrival per corner

Each level's final stage writes one extraction, with the kit's single RC model. The three
SPEF files of a level are therefore the same extraction under three names, and the manifest
says so. The SRAM macros are empty cells in both GDS files, since the kit has no layout for
them. They have a typical Liberty only, which the constraints derate by 10% at every corner,
so every path through an SRAM is an estimate.

Pins
----

The die is 576.72 x 281.07 um with its origin at the south-west corner (run T5). Pins sit on
M5 on the north and south edges and on M4 on the west and east edges. Partitions 0 to 3 face
north and 4 to 7 face south, and each port's pins lie over its own partition, the ingress
over the west part and the egress over the east part.

.. list-table:: Pins by edge (run T5)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Count
     - Position (um)
   * - north
     - M5
     - ``rxP_*`` and ``txP_*`` for P = 0 to 3
     - 1,356
     - y = 281.0, see the column table below
   * - south
     - M5
     - ``rxP_*`` and ``txP_*`` for P = 4 to 7
     - 1,356
     - y = 0.1, at the same x as port P - 4
   * - west
     - M4
     - ``scan_in``, ``test_mode``, ``scan_en``, ``reg_rst_n``, ``rst_n``, ``reg_clk``,
       ``clk``, ``reg_ack``, ``reg_addr``, ``reg_rdata``, ``reg_req``, ``reg_wdata``,
       ``reg_write``, in that order from south to north
     - 100
     - x = 0.1, y = 133.3 to 180.8
   * - east
     - M4
     - ``scan_out``
     - 11
     - x = 576.6, y = 138.5 to 143.3

.. list-table:: Port columns on the north and south edges (x in um, run T5)
   :header-rows: 1

   * - Ports
     - Ingress (``valid``, ``ready``, ``data``)
     - Egress (``ready``, ``valid``, ``count``, ``dest``, ``context``, ``data``)
   * - 0 and 4
     - 23.0 to 71.9
     - 72.3 to 138.2
   * - 1 and 5
     - 166.9 to 215.8
     - 216.2 to 282.1
   * - 2 and 6
     - 311.1 to 360.1
     - 360.5 to 426.3
   * - 3 and 7
     - 455.4 to 504.3
     - 504.8 to 570.6

The clock pin ``clk`` is at y = 140.9 um and ``reg_clk`` at y = 140.5 um on the west edge.
The hand-off's pin table gives every pin with its layer and centre.

Die-edge timing
---------------

The budgets are fixed in Chimbote-A2A specification, section Budgets, and the SDC carries
them. Every budget counts from the mean clock arrival at the block's registers, not from
the clock pin, so the block's own insertion (section Clocks) adds to the clock as the
switch sees it at the pin. The Liberty views hold the arcs from the clock pin, with that
insertion included.

.. list-table:: Budgets in ``func`` (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Left inside
   * - ``rxP_valid``, ``rxP_data``
     - ``clk``
     - input delay 470
     - 706
   * - ``rxP_ready``
     - ``clk``
     - output delay 470
     - 706
   * - ``txP_valid``, ``txP_data``, ``txP_count``, ``txP_dest``, ``txP_context``
     - ``clk``
     - output delay 590
     - 586
   * - ``txP_ready``
     - ``clk``
     - input delay 590
     - 586
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input delay 4,500
     - 5,500
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output delay 4,500
     - 5,500
   * - ``scan_in[0]`` to ``[9]``, ``scan_out[0]`` to ``[9]``
     - ``clk``
     - input delay 353, output delay 118
     - not used in ``func``

The constraints assume inputs driven by a BUFx4_ASAP7_75t_R and loads of 4 fF on the
``rxP_ready`` and register outputs and 10 fF on the ``txP`` outputs. Every output comes
from a register and no output depends combinationally on an input.

The Liberty check timed every data port from an ideal edge at its clock pin, with zero delay
outside, once on the flat netlists and parasitics and once on the Liberty view (runs P4 and T5,
hand-off). The tables give the flat figures, nominal, without the OCV derates and the
uncertainty that the budgets include. An input's latest arrival counts from the edge that
launches it outside, so it includes one period (1,176 ps, or 10 ns for the register port), and
its hold is how long after the pin edge it must stay stable.

.. list-table:: Inputs seen from the clock pin (ps, runs P4 and T5, hand-off)
   :header-rows: 1

   * - Ports
     - Latest arrival, SS
     - Latest arrival, FF
     - Hold after the edge, SS
     - Hold after the edge, FF
   * - ``rxP_valid``
     - 1,273.8
     - 1,178.0
     - 379.4
     - 333.3
   * - ``rxP_data``
     - 1,436.5
     - 1,441.4
     - 403.8
     - 342.9
   * - ``txP_ready``
     - 1,333.0
     - 1,364.1
     - 410.0
     - 338.4
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 9,719.9
     - 9,847.7
     - none
     - none

.. list-table:: Outputs seen from the clock pin (ps, runs P4 and T5, hand-off)
   :header-rows: 1

   * - Ports
     - Clock to output, SS
     - Clock to output, FF
   * - ``rxP_ready``
     - 764.9 to 831.8
     - 501.6 to 552.9
   * - ``txP_valid``, ``txP_data``, ``txP_count``, ``txP_dest``, ``txP_context``
     - 679.8 to 903.7
     - 458.8 to 581.9
   * - ``reg_ack``, ``reg_rdata``
     - 330.0 to 480.0
     - 172.4 to 232.6

Because the block's registers are clocked 367 to 592 ps after the pin edge (section Clocks),
the ``clk`` inputs must stay stable for 333 to 410 ps after it. The views agree with the flat timing within 9.7 ps for
setup at every corner, and within 34.7 ps for hold at SS, 24.5 ps at TT and 19.6 ps at FF.
A view keeps one delay per arc, taken from the late timing, so its clock to output in a hold
check is up to about 4% later than the flat early timing. The views hold nominal delays and
no OCV derate, which the switch's own constraints must add.

Clocks
------

``clk`` carries ``core_clk`` at 1.176 ns (850 MHz) in ``func`` and ``scan_clk`` at 10 ns in
``shift``. It drives the root clock gate next to the pin, and a scripted H-tree along the
spine brings it to the eight partitions' clock pins, below which each partition has its
own gate and tree. ``reg_clk`` runs at 10 ns (100 MHz), asynchronous to ``clk``, and feeds
only a small tree for the register side at the west end. Both clocks must run during any
reset.

.. list-table:: Insertion from the clock pin (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - ``core_clk`` mean register arrival, the top with its partitions
     - 592.2
     - 447.5
     - 367.1
     - T5, hand-off
   * - ``reg_clk`` mean register arrival
     - 111.5
     - 80.4
     - 62.5
     - T5, hand-off
   * - mean tap arrival at the partitions' clock pins
     - 368.5
     - not taken
     - 274.3
     - T5, final stage
   * - spread of the eight taps
     - 34.2
     - not taken
     - 31.8
     - T5, final stage
   * - partition's mean register arrival below its clock pin
     - 220.6
     - 175.7
     - 153.1
     - P4, partition views

The hand-off figures start from an ideal edge at the pin, as the Liberty views do. The final
stage's start from the BUFx4 that the SDC puts on every input, clock pins included.

The insertion target is 595 ps at SS with OCV and the skew limit 100 ps. Flat across both
levels at SS with OCV, the latest sinks, the counter macros' clock pins, are clocked 752.2 ps
after the pin edge, and the skew is 228.0 ps (runs P4 and T5, flat
clock script). The mean arrival moves by about 225 ps between SS and FF, and each corner's
Liberty view carries its own.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register side. Both are active low and
asynchronous on assertion, and each is synchronized inside the block, so the switch needs no
release timing of its own. Hold ``rst_n`` low for at least 16 ``clk`` cycles and
``reg_rst_n`` for at least 16 ``reg_clk`` cycles, with both clocks running.

* At power-up we assert both. While ``rst_n`` is low the register side is held in reset as
  well, so the order of the two releases does not matter.
* After ``rst_n`` rises the allocator clears all 64 counter rows, one per cycle, and
  ``rxP_ready`` stays low until it has. A record offered in the first cycle after the
  release is accepted within 128 ``clk`` cycles.
* The core reset loses records and beats in flight, clears ``ACTIVE_CONTEXT`` to 0,
  ``TIMEOUT`` to 256, ``STATUS``, the status counters and the token indexes. The expert
  tables are memories and keep their contents, so they must be loaded after power-up.
* ``reg_rst_n`` alone returns the register side to idle with ``reg_ack`` low and leaves
  traffic running. An access already started on the core side completes, so an access cut
  by it is carried out in full or not at all, and a read of ``ACTIVE_CONTEXT`` tells which.

Register programming
--------------------

The register port is a four-phase handshake on ``reg_clk``. The master raises ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, waits for ``reg_ack``, takes
``reg_rdata`` after a read, lowers ``reg_req`` and waits for ``reg_ack`` to fall before the
next access. An ordinary access completes within 100 ``reg_clk`` cycles. The register map
is in Chimbote-A2A interface, section Register map.

.. list-table:: Bring-up after reset
   :header-rows: 1

   * - Step
     - Access
     - Notes
   * - 1
     - read ``ID`` (0x0000)
     - 0xC4A2_0020, the low byte is the 32 destinations
   * - 2
     - write ``TABLE_BROADCAST[r]`` (0x8800 + r) for r = 0 to 63, or ``TABLE[p][r]``
       (0x8000 + 256p + r) per port
     - every row of every port's table, since the tables are not reset. A row holds four
       entries ``{valid, rank[5:0]}``, expert x in row x[7:2], entry x[1:0]
   * - 3
     - write ``TIMEOUT`` (0x0004) if 256 cycles is not wanted
     - a value below 128 stores 128
   * - 4
     - write ``CONTEXT_RESET`` (0x0002) with context c
     - clears the 32 counters of c. After a core reset all 64 contexts are already 0
   * - 5
     - write ``ACTIVE_CONTEXT`` (0x0001) with context c
     - a switch, even to the same value. Context 0 is active after reset
   * - 6
     - read ``STATUS`` (0x0003), write 1 to clear bits 0 and 1
     - bit 0 unmapped access, bit 1 counter overflow, bit 2 busy

Steps 4 and 5 are context commands. Each pauses every port (``rxP_ready`` low), lets the
records already accepted finish under the old context, waits until every partition and the
allocator are idle, applies the command, returns every port's token index to 0, releases the
pause and then raises ``reg_ack``. Open regions are sent at their timeout and never early, so
with every ``txP_ready`` high a command takes up to about ``TIMEOUT`` + 64 ``clk`` cycles
longer than an ordinary access, and under backpressure as long as the fabric holds the
beats. A table write during traffic is applied between two records of its port, and records
accepted after its ``reg_ack`` use the new row.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - standard-cell power at full load, flat at SS, macros left out
     - 101.140 mW
     - P4 and T5, idle power script
   * - standard-cell power idle, root gate closed
     - 7.913 mW, 7.82% of full load against at most 15%
     - P4 and T5, idle power script
   * - one partition on the workload, SS, macros by Liberty only
     - 31.09 mW
     - P4, sign-off
   * - SRAM power assumed for the drop analysis
     - 8.4 mW per partition, 9.6 mW in the top
     - specification
   * - power of the whole design in the top's drop analysis
     - 303 mW
     - T5, sign-off
   * - static IR drop, top
     - 6.28% on VDD, 5.18% on VSS, against 2.0%
     - T5, sign-off
   * - static IR drop, partition
     - 0.502% on VDD, 0.48% on VSS, against 0.5%
     - P4, sign-off

Power enters through bumps on M9. The bump sites lie on a 40 um grid of 15 columns and 7
rows, VDD and VSS alternating like a chessboard. Each bump column sits over a pair of VDD and
VSS straps of the M9 mesh (1.6 um wide, each net every 20 um), and each bump feeds its own
net's strap at three points under its 16 um pad. That gives 151 VDD and 156 VSS feed points,
which the hand-off lists as the bump points the grid was judged with (run T5). The LEF
abstract gives the 28 VDD and 28 VSS M9 straps as the supply pins. The drop figures hold only
for a package that feeds the straps at those points.

The worst drop on VDD is 44 mV at the counter macro ``u_offset_allocator.u_counter_ram_6`` in
the spine. The partitions' own supply pins already lose 32.5 mV (4.6%), so the resistance from
the M9 bumps down to M6 is too high for the design's current, not only in the spine (run T5).

Scan
----

Scan uses the ``shift`` mode: ``scan_en`` = 1 and ``test_mode`` = 1, which also opens every
clock gate. Chains 0 to 9 shift on ``clk`` and chain 10 on ``reg_clk``, both at 10 ns, and
every scan port keeps 3 ns outside the block against the mean register arrival. In ``func``
both controls are 0. Every scan flop is an SDFHx1, whose only output is QN, so a bit is
inverted once per flop it passes. Each partition chain ends on a lockup latch in front of its
``scan_out``, which holds the last bit for half a shift cycle.

.. list-table:: Chains, traced through both final netlists (runs P4 and T5, hand-off)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops (shift cycles)
     - Out
     - Lockup latches
     - Through
   * - 0 to 3
     - ``clk``
     - 5,444 each
     - true
     - 4 each, one per partition
     - partitions 0, 1, 2, 3, chain k of each
   * - 4 to 7
     - ``clk``
     - 5,444 each
     - true
     - 4 each, one per partition
     - partitions 4, 5, 6, 7, chain k - 4 of each
   * - 8
     - ``clk``
     - 2,682
     - true
     - none
     - the spine's ``clk`` flops, north half
   * - 9
     - ``clk``
     - 2,681
     - inverted
     - none
     - the spine's ``clk`` flops, south half
   * - 10
     - ``reg_clk``
     - 94
     - true
     - none
     - the register side

Each partition chain holds 1,361 flops. A pattern shifted in at ``scan_in[c]`` leaves
``scan_out[c]`` after as many shift cycles as the chain has flops, true or inverted as the
table says. The scan shift simulation passes through all eleven chains on both levels' final
netlists, without delays. Flat at SS in ``shift`` setup passes by 777.6 ps, and hold misses by
32.8 ps at SS and 35.6 ps at FF, as in ``func`` (runs P4 and T5, flat timing script). The
worst hold miss of the top's sign-off at FF is on a scan stitch, from ``scan_in[7]`` to
``u_partition_4/scan_in[3]`` (run T5).

Open items
----------

Every miss below stands in the sign-off's list of pending items with its figure.

* The body of this note was written from runs P4 and T5, and its figures name those
  runs. The final runs are P6 (partition, signed off) and T9 (top), and the figures
  below are theirs. The hand-off views have not been written again from them.
* The top's last sign-off run is run T9's. It finds no open net, LVS and DRC clean and a
  static drop of 1.56% on VDD and 1.30% on VSS against 2.0%, so the grid fits its share.
* The top's clock misses its flat targets. Flat at SS with OCV, insertion is 869.3 ps
  against 595 ps and skew 280.7 ps against 100 ps, since the top's registers and the
  counter macros arrive up to 214 ps after the partitions' registers. The taps spread
  over 5.3 ps against 20 ps. Port skew at SS is 77.6 ps against 58.8 ps (runs P6 and T9).
  The partition's registers spread over 89.1 ps at SS (run P6), more than the flat skew
  limit leaves them.
* Top setup misses by 44.3 ps at SS on 13 endpoints, and top hold by 24.4 ps at SS,
  32.5 ps at TT and 44.0 ps at FF on up to 17 endpoints, mostly from the spine stations
  into the allocator. Across a partition boundary, flat setup misses by 35.1 ps on the
  register bus into ``u_partition_7`` and flat hold by 13.2 ps at FF from ``tx1_ready``
  into ``u_partition_1`` (runs P6 and T9).
* 332 pins of the top exceed the 320 ps slew limit at SS, up to 523.2 ps (run T9).
* The bench's mutant draw catches 23 of 30 against a bar of 26. Two survivors keep the
  root gate open, which only a probe inside the design sees; two are out of reach of the
  port timing; three change what the specification leaves free.
* The scan shift and four-state simulations have no delays, so lockup and hold timing in scan
  rest on static timing alone.
* The SPEF of each corner is the one extraction of the final stage, and the SRAM views are
  typical only with a 10% derate.

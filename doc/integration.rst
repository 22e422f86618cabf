Chimbote-A2A integration
========================

This note is for the team that places ``chimbote_a2a`` in the switch. The block is one
slice of the mixture-of-experts dispatch engine in ASAP7 for 850 MHz. It holds eight
hardened ``dispatch_partition`` instances, one per switch port, in two rows of four,
and a spine between them with the offset allocator, its eight counter macros, the
pipeline stations, the register port and the root clock gate. The function is in
Chimbote-A2A specification, the ports and registers in Chimbote-A2A interface, and the
clock, reset and scan structure in Chimbote-A2A clocking.

The current RTL is laid out as the partition of run P11 and the top of run T21. Both say
``SIGNOFF PASS``, and the state of the flat checks is in section Open items. Figures marked
*hand-off* were taken by the hand-off sessions from those databases. The views are made by
``make handoff`` and listed with their checksums in the hand-off's manifest.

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
     - pins by edge, bump points, scan chains, the H-tree's two scripts (the clock tree
       stage and the ECO's trunk stage) and the tap table
     - mean register arrival per corner

Each level's final stage writes one extraction, with the kit's single RC model. The three
SPEF files of a level are therefore the same extraction under three names, and the manifest
says so. The SRAM macros are empty cells in both GDS files, since the kit has no layout for
them. They have a typical Liberty only, which the constraints derate by 10% at every corner,
so every path through an SRAM is an estimate.

Pins
----

The die is 576.72 x 281.07 um with its origin at the south-west corner (run T21). Pins sit on
M5 on the north and south edges and on M4 on the west and east edges. Partitions 0 to 3 face
north and 4 to 7 face south, and each port's pins lie over its own partition, the ingress
over the west part and the egress over the east part.

.. list-table:: Pins by edge (run T21)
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

.. list-table:: Port columns on the north and south edges (x in um, run T21)
   :header-rows: 1

   * - Ports
     - Ingress (``valid``, ``ready``, ``data``)
     - Egress (``ready``, ``valid``, ``count``, ``dest``, ``context``, ``data``)
   * - 0 and 4
     - 22.7 to 72.0
     - 72.3 to 138.2
   * - 1 and 5
     - 166.5 to 215.8
     - 216.2 to 282.1
   * - 2 and 6
     - 310.8 to 360.1
     - 360.5 to 426.3
   * - 3 and 7
     - 455.1 to 504.4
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
outside, once on the flat netlists and parasitics and once on the Liberty view (runs P11 and T21,
hand-off). The tables give the flat figures, nominal, without the OCV derates and the
uncertainty that the budgets include. An input's latest arrival counts from the edge that
launches it outside, so it includes one period (1,176 ps, or 10 ns for the register port), and
its hold is how long after the pin edge it must stay stable.

.. list-table:: Inputs seen from the clock pin (ps, runs P11 and T21, hand-off)
   :header-rows: 1

   * - Ports
     - Latest arrival, SS
     - Latest arrival, FF
     - Hold after the edge, SS
     - Hold after the edge, FF
   * - ``rxP_valid``
     - 1,220.8
     - 1,211.7
     - 329.8
     - 278.2
   * - ``rxP_data``
     - 1,358.6
     - 1,400.2
     - 332.3
     - 286.3
   * - ``txP_ready``
     - 1,232.6
     - 1,295.0
     - 344.1
     - 293.7
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 9,687.5
     - 9,836.3
     - none
     - none

.. list-table:: Outputs seen from the clock pin (ps, runs P11 and T21, hand-off)
   :header-rows: 1

   * - Ports
     - Clock to output, SS
     - Clock to output, FF
   * - ``rxP_ready``
     - 745.1 to 752.5
     - 480.3 to 488.0
   * - ``txP_valid``, ``txP_data``, ``txP_count``, ``txP_dest``, ``txP_context``
     - 662.5 to 786.7
     - 442.2 to 506.1
   * - ``reg_ack``, ``reg_rdata``
     - 320.9 to 447.0
     - 176.0 to 229.9

Because the block's registers are clocked 356 to 532 ps after the pin edge on average
(section Clocks), the ``clk`` inputs must stay stable for up to 345 ps after it. The register
port's inputs have no hold requirement, since they may change up to 16 ps (FF) to 60 ps (SS)
before the edge. The views agree with the flat timing within 6.4 ps for setup at SS, 3.8 ps
at TT and 2.6 ps at FF, and within 34.4 ps for hold at SS, 25.1 ps at TT and 20.4 ps at FF
(run T21). The check allows 15 ps, and 5% more of the figure for hold. A view of the wrong
corner fails it: the fast view timed against the flat SS netlist differs on 5,067 port
checks, worst by 320.4 ps on ``tx6_valid`` setup (run T11).

A view keeps one delay per arc, taken from the late timing, so its clock to output in a hold
check is up to about 4% later than the flat early timing. The views hold nominal delays and
no OCV derate, which the switch's own constraints must add. The figures file beside each
view gives the worst slack of the session that wrote it. That session reads the constraints
before the parasitics, so its port budgets can count from other registers than sign-off's.
In run T21 the files agree with sign-off (setup +2.1 ps at SS, hold +6.7 ps at FF), and in
run T18 they read setup 12.4 ps and hold 19.0 ps better. Read the other way round in run
T12, the session's slack agreed with sign-off but the SS view moved by up to 57.1 ps against
flat timing and failed the check, so the views are written as before.

Clocks
------

``clk`` carries ``core_clk`` at 1.176 ns (850 MHz) in ``func`` and ``scan_clk`` at 10 ns in
``shift``. It drives the root clock gate next to the pin, and a scripted H-tree along the
spine brings it to the eight partitions' clock pins, below which each partition has its
own gate and tree. ``reg_clk`` runs at any frequency up to 100 MHz (10 ns), at any phase
against ``clk``, and feeds only a small tree for the register side at the west end. Both
clocks must run during any reset.

.. list-table:: Insertion from the clock pin (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - ``core_clk`` mean register arrival, the top with its partitions
     - 532.4
     - 417.8
     - 356.1
     - T21, hand-off
   * - ``reg_clk`` mean register arrival
     - 78.3
     - 61.9
     - 52.7
     - T21, hand-off
   * - mean tap arrival at the partitions' clock pins
     - 326.7
     - 268.5
     - 239.7
     - T21, tap table
   * - spread of the eight taps
     - 7.3
     - 7.2
     - 7.5
     - T21, tap table
   * - partition's mean register arrival below its clock pin
     - 205.2
     - 163.6
     - 142.6
     - P11, partition views

The hand-off figures start from an ideal edge at the pin, as the Liberty views do. The final
stage's start from the BUFx4 that the SDC puts on every input, clock pins included.

The insertion target is 595 ps at SS with OCV and the skew limit 100 ps. Flat across both
levels at SS with OCV, the latest sink, the read clock of counter macro 6, is clocked
618.0 ps after the pin edge, the skew is 67.4 ps and the taps lie within 7.9 ps (runs P11
and T21, flat clock script). The partitions' registers arrive at 551.9 to 598.2 ps, the
top's at 550.6 to 609.0 ps and the counter macros at 568.5 to 618.0 ps. The mean arrival
moves by about 176 ps between SS and FF, and each corner's Liberty view carries its own.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register side. Both are active low and
asynchronous on assertion, and each is synchronized inside the block, so the switch needs no
release timing of its own. Hold ``rst_n`` low for at least 16 ``clk`` cycles, and for three
``reg_clk`` cycles as well when ``reg_clk`` runs below 35 MHz. Hold ``reg_rst_n`` low for at
least 16 ``reg_clk`` cycles. Both clocks must run during either reset.

* At power-up we assert both. The core reset holds the register side in reset as well,
  from the third ``reg_clk`` edge after ``rst_n`` falls until after it rises, so the order of
  the two releases does not matter.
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
with every ``txP_ready`` high a command takes up to about ``TIMEOUT`` + 300 ``clk`` cycles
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
     - 103.140 mW
     - P11 and T21, idle power script
   * - standard-cell power idle, root gate closed
     - 8.018 mW, 7.77% of full load against at most 15%
     - P11 and T21, idle power script
   * - one partition on the workload, SS, macros by Liberty only
     - 31.14 mW
     - P11, sign-off
   * - SRAM power assumed for the drop analysis
     - 8.4 mW per partition, 9.6 mW in the top
     - specification
   * - power of the whole design in the top's drop analysis
     - 303 mW
     - specification, section Budgets
   * - static IR drop, top
     - 1.57% on VDD, 1.30% on VSS, against 2.0%
     - T21, sign-off
   * - static IR drop, partition
     - 0.370% on VDD, 0.356% on VSS, against 0.5%
     - P11, sign-off

Power enters through bumps on M9. The bump sites lie on a 40 um grid of 15 columns and 7
rows, VDD and VSS alternating like a chessboard. The M8 and M9 meshes carry only power, in
2 um straps with 1 um between a VDD and a VSS strap. Each bump's 16 um pad covers two or
three M9 straps of its own net and feeds each at three points. That gives 411 VDD and 414
VSS feed points, which the hand-off lists as the bump points the grid was judged with
(``chimbote_a2a_power_sources.toml``, run T21). The LEF abstract gives the M9 straps as the
supply pins, 96 shapes for VDD and 97 for VSS. The drop figures hold only for a package
that feeds the straps at those points.

The worst drop on VDD is 11.0 mV (1.57%) at the counter macro
``u_offset_allocator.u_counter_ram_1`` in the spine (run T21, sign-off).
The grid's sizes follow from a breakdown of run T5's drop by layer, in Chimbote-A2A
floorplan, section Power grid.

Scan
----

Scan uses the ``shift`` mode: ``scan_en`` = 1 and ``test_mode`` = 1, which also opens every
clock gate. Chains 0 to 9 shift on ``clk`` and chain 10 on ``reg_clk``, both at 10 ns, and
every scan port keeps 3 ns outside the block against the mean register arrival. In ``func``
both controls are 0. Every scan flop is an SDFHx1, whose only output is QN, so a bit is
inverted once per flop it passes. Each partition chain ends on a lockup latch in front of its
``scan_out``, which holds the last bit for half a shift cycle.

.. list-table:: Chains, traced through both final netlists (runs P11 and T21, hand-off)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops (shift cycles)
     - Out
     - Lockup latches
     - Through
   * - 0 to 3
     - ``clk``
     - 5,496 (chain 0) or 5,500 (1 to 3)
     - true
     - 4 each, one per partition
     - partitions 0, 1, 2, 3, chain k of each
   * - 4 to 7
     - ``clk``
     - 5,496 (chain 4) or 5,500 (5 to 7)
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

Partition chain 0 holds 1,374 flops and chains 1 to 3 hold 1,375. A pattern
shifted in at ``scan_in[c]`` leaves ``scan_out[c]`` after as many shift cycles as the chain has flops, true or inverted as the
table says. The scan shift simulation passes through all eleven chains on both levels' final
netlists, without delays (run T21). Flat at SS in ``shift`` setup passes by 838.1 ps and
hold by 13.6 ps, and at FF hold passes by 6.1 ps, as in ``func`` (runs P11 and T21, flat
timing script). The top's own sign-off meets setup and hold in ``shift`` at every corner
(run T21).

Open items
----------

The partition's sign-off run says ``SIGNOFF PASS`` (run P11), and so does the top's
(run T21). Flat timing passes, and the flat clock's insertion misses. Every miss below
stands in the sign-off's list of pending items with its figure, or is a known limit of the
views.

* The partition's timing view gives its input pins scalar setup and hold, without the 5%
  derate inside, so a crossing reads about 6 ps better at the top than flat (runs P11 and
  T19, ``txP_ready``), and an integrator who times against the views must allow for it.
  Our top's last ECO round holds its port paths to 12 ps at SS for that reason, and flat
  timing passes with setup +2.1 ps at SS and hold +13.6 ps at SS and +6.1 ps at FF (runs
  P11 and T21). Every input pin of the view carries a 320 ps transition limit, which the
  top's repair and sign-off meet.
* The top's clock meets its flat skew and tap targets (67.4 ps and 7.9 ps at SS with OCV)
  and misses insertion at 618.0 ps against 595 ps (runs P11 and T21). The partition's
  registers spread over 66.4 ps at SS (run P11), more than the flat skew budget leaves
  them.
* The bench's mutant draw catches 26 of 30 against a bar of 26 (run T21, sign-off), with
  the same four survivors as run T18. Of them, one holds the root gate open
  at its cell and only a probe inside the design sees it, two are out of reach of the
  port timing, and one changes only the bank choice for ranks that compete, which the
  specification leaves to the RTL.
* The scan shift and four-state simulations have no delays, so lockup and hold timing in scan
  rest on static timing alone.
* The SPEF of each corner is the one extraction of the final stage, and the SRAM views are
  typical only with a 10% derate.

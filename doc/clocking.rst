Chimbote-A2A clocking
=====================

The core clock enters at the ``clk`` pin on the west die edge and reaches the eight
partitions through a scripted H-tree along the spine. Each partition builds its own
tree below its clock pin. The top's registers are balanced to the partitions' mean
register arrival, so that the skew limit can hold flat across both levels. The register
port runs on its own clock, ``reg_clk``, asynchronous to ``clk``. The insertion, skew
and tap budgets are derived in Chimbote-A2A specification, section Budgets. Both trees
are built (runs P2, P3 and T2). The table of tap arrivals is in Chimbote-A2A tap
arrivals. On the routed top of run T21 the taps lie within 7.9 ps of each other flat, and
flat insertion and skew are 618.0 ps and 67.4 ps, against 20 ps, 595 ps and 100 ps (see
the README's open items).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Port
     - Mode
     - Period
     - Use
   * - ``core_clk``
     - ``clk``
     - ``func``
     - 1.176 ns (850 MHz)
     - every partition and the top's core logic
   * - ``scan_clk``
     - ``clk``
     - ``shift``
     - 10 ns
     - scan shift of chains 0 to 9, through the same tree
   * - ``reg_clk``
     - ``reg_clk``
     - ``func``, ``shift``
     - 10 ns
     - register side, and shift of chain 10

In ``func`` the case analysis sets ``scan_en`` = 0 and ``test_mode`` = 0, and in
``shift`` both are 1. Every clock has 35 ps setup and 10 ps hold uncertainty and 5%
OCV derates. Setup is checked at SS, hold at SS and FF.

``clk`` and ``reg_clk`` are declared asynchronous. The reason is that the only
crossings are two-flop synchronizers (``bit_sync`` for the request, the acknowledge
and the core-side busy flag, ``reset_sync`` for the resets) and register data that
the four-phase handshake holds stable while it is sampled. The crossing check of
sign-off covers them.

H-tree
------

Our clock script (``flow/top/clock_tree.tcl``) builds the tree from the ``clk`` pin at
the west end of the spine. It reads the die, the spine between the partition rows, the
eight partitions' clock pins and the supply straps by query, so it serves another
outline or another count of columns without change.

#. The root clock gate sits next to the pin on the spine centre line. The RTL's clock
   gate wrapper names an RVT ICGx1, and the ECO's tree stage swaps it for the SLVT ICGx1
   of the same footprint, which takes 27.6 ps at SS in place of 45.0 ps (run T21).
#. The trunk runs east to the die centre in one segment of about 290 um, one gap of the
   M6 supply straps north of the centre line. The ECO's trunk stage later adds a repeater
   at its middle (see below).
#. The first branch level runs west and east along the centre line to the centres of
   the west and east column pairs.
#. The second level runs in the gap south of the centre line to the four column
   centres, where the column buffers sit.
#. Drops of about 37 um run north and south on M7 from each column buffer to a tap
   buffer 1 um inside the spine, and each tap buffer drives its partition's clock pin
   a few um away.

Every buffer is an SLVT BUFx12f (RVT and LVT buffers brought the taps to 427 and 339 ps,
run T2). Each level of the tree has a gap of the M6 straps to itself, and each drop the
middle of a gap between M7 straps. For the clock routing stage the trunk, branches and
drops take a non-default rule of 0.16 um width (the width table's first step above the
minimum) and 0.08 um spacing. The tap nets keep the default rule, since the wide rule has
no room next to a partition's edge. The global route stage takes the rule off again,
because with it a few routing cells beside the west counter macros stayed over capacity.

The wide rule does not lower the tree's resistance. The kit's extraction rules hold one
width per layer, with 11.9 ohm/um on M6 and 12.5 ohm/um on M7 at any width, so a wide
wire extracts with the resistance of a narrow one and gains only a lower coupling. In
run T15 the rule was kept on the routed top. The trunk's first segment extracted at
4,225.6 ohm against 4,220.3 ohm without the rule, the taps came 17.8 ps earlier at SS
from the lower coupling, and the first ECO route then stopped on a connectivity error at
a column buffer's input (``runs/t15_tree_rule.rst``).

In run T9's final layout the trunk's 280 um segment had 4.2 kohm and 51 fF, and its far
end at the centre buffer and the core groups' heads saw a slew of 374 ps at SS against
the 320 ps limit. The tap arrival of 275 ps that the clock routing stage reads, with no
signal yet routed beside the tree, became 369 ps on the routed top. The ECO's trunk stage
(``flow/top/trunk_split.tcl``) therefore puts a repeater at the middle of any trunk
segment longer than 150 um, which takes the loads east of it, and routes the two halves
on M6 and M7. In run T11 this brought the taps from 366.9 ps to 335.0 ps at SS.

A group's head can also drive a long wire. In run T12, ``clock_core_6_head`` at the
centre reached the first buffer of its chain 200 um east over a route that ran 165 um
on M2, and that pin saw 320.7 ps at SS. The ECO's tree stage
(``flow/top/tree_slew.tcl``) reads the slew report of the round before it and puts an
SLVT BUFx12f at the middle of each tree net that breaks the limit, routed on M6 and M7
like the trunk's repeater. The repeater makes its group earlier (``core_6`` came out at
463.4 ps at SS against the target of 544.0 ps), so the round after it balances the groups
again.

The taps lie within a few ps on the tree's own wires, but the signals routed beside the
branches load the two halves of the die apart. In run T18 the centre net's wire to the
west pair took 45 ps at SS and to the east pair 34 ps, and the taps spread over 20.0 ps.
The tree stage therefore also reads the taps on the fifth round's extraction and puts one
or two copies of a tap buffer between that tap buffer and its partition's clock pin, the
counts that bring the spread at SS and FF lowest. A copy drives the pin's 11 fF as the tap
buffer does, so every partition sees the same clock slew. Only the short tap nets are
routed again, since the centre net rerouted in that stage took 88 ps to the west pair. On
run T18's fifth round the trim put one copy on each east tap and brought the spread from
20.0 to 7.5 ps at SS and from 18.2 to 9.0 ps at FF.

The clock routing stage (``flow/top/clock_route.tcl``) routes these nets before any
signal. It sets every other net aside for one session, so that the global and detailed
routers see only the tree, with the grid and every cell's pins as obstacles. The tree's
wires then stand when the signals are routed, and the mirrored branches come out with
the same layers and lengths. The stage reports each tree net's length per layer and the
tap arrivals on the tree's own extracted wires.

In run T5 the tree was routed with the signals. The trunk and the west branches shared
the centre line, the global router took parts of the west branch and two drops onto
M3 to M5, and ``clock_pair_west`` took 107.9 ps at SS against 76.2 ps for
``clock_pair_east``. The west taps arrived 32 ps after the east ones. The figures of the
present tree are in Chimbote-A2A tap arrivals and in the run records.

Running the tree again
~~~~~~~~~~~~~~~~~~~~~~

The tree is rebuilt by ``make top-route`` from the scan stage's database. The scripts
read everything they place from the database:

* the die and its rows, and the spine as the gap between the two partition rows;
* each ``dispatch_partition`` instance and the centre of its ``clk`` pin, which fixes
  its column's drop;
* the M6 and M7 supply straps, whose gaps hold the trunk, the branch levels and the
  drops.

The settings at the head of ``flow/top/clock_tree.tcl`` are the buffer cells of the
tree, the heads and the macros, the distance beyond which a group's head is a tree
buffer, the trunk's segment length and the offset between the levels' gaps. The trunk
stage's longest segment is set at the head of ``flow/top/trunk_split.tcl``.

Another outline, or partitions moved along their rows, needs no change. The branch
levels are written for four columns in two pairs, so another count of columns needs the
second level changed, and each level must keep one buffer and one wire length in every
mirrored branch. The tap table after the final stage (``make top-final``) shows whether
the new tree still meets its 20 ps.

No clock wire crosses a partition. The script writes the table of tap arrivals, and
the flat clock check (``make clock-targets``) reports insertion, skew and tap arrivals
across both levels.

Top registers and stations
--------------------------

The allocator, the core side of the register port and the rest of the top's core
logic hang off the trunk through their own local trees. They are delayed to the
partitions' mean register arrival, not to the taps. That target was 541.5 ps at SS on
the extraction of run T11's trunk stage.

Every crossing between a partition and the spine goes through a station. Station A
of a partition takes its clock from that partition's drop, and station B of a
column from the column's node, each through a local tree balanced to the same mean
arrival. The common clock path of a crossing thus ends at that node. The paths
below it, the partition's gate and tree on one side and the station's local tree on
the other, are about 235 ps each, so 5% OCV costs about 24 ps of hold margin, plus
the 10 ps hold uncertainty (estimate). A flop's clock to output and the wire cover
most crossings, and hold buffers fix the rest.

Each group starts with a head buffer at its node and ends with a leaf buffer at the
centroid of its registers. The head, the delay buffers, the leaf buffer and the local
tree below it are SLVT, as the partitions' trees are. With RVT cells there, a delay set
at SS was twice as long as at FF, and in run T18 the top's registers arrived 38 ps after
the partitions' at SS and 38 ps before them at FF. The core groups east of the die centre hang off the centre
node, up to 200 um away, so a group more than 60 um from its node gets a BUFx12f head
like the tree's own buffers. With a BUFx4 there, the slew at the end of that wire made
the next buffer take 272 ps at SS on the global route (run T4).

The balance is made twice. The clock tree stage delays each group of top registers
with buffer pairs at its head until its mean arrival meets the target, on placement
wire estimates. Those estimates put every clock net on M6, while the local trees run
on M2 to M5, and on the first global route the stations and the core bands arrived
late (run T3). The global route stage therefore finds the groups again by their buffer
names, measures them on the global route's parasitics, with the tree's nets taken
from the clock routing stage's extraction, adds or removes delay buffers in up to four
passes, and routes the design once more from the start.

The first three ECO rounds balance the groups a third time, on the extracted wires of
the routed top. The round after the trunk stage leaves them as they are, since the
trunk's repeater moves the taps and the core groups together; a balance there moved two
groups by up to 110 ps and cost 561 hold cells (run T11). The round after the tree stage
balances every group to the taps' trimmed mean. A first try in run T5E added buffers at the head, whose pre-routed net then lost its
extraction. The ECO now takes delay buffers from the end of a chain, next to the leaf
buffer, or adds them there, so the head's net keeps its wire. It picks for each group the
count that keeps the larger of its misses at SS and FF smallest, since no chain of cells
scales across corners exactly as the taps' wires and the partitions' trees do. A delay
buffer is taken as 15 ps at SS and 9 ps at FF. On run T9's
extraction the groups arrived 25 to 180 ps after the target of 575.9 ps at SS, and the
second ECO round took 55 delay buffers out of them (run T10).

Free-running branch
-------------------

Some registers must run while the root gate is closed: the gate's enable and
wake-up logic, the core reset synchronizer and the register port's synchronizers
into ``clk``. They take a branch that splits off ahead of the root gate and is
balanced to the same mean register arrival as everything else. Without that
balance they would be clocked about 495 ps early, which breaks the 100 ps skew limit
and needs over 200 ps of hold delay per bit at FF.

Only the root gate's enable pin sees the early clock. The enable register launches
at the mean arrival and the gate captures near the pin one period later, which
leaves about 650 ps for one flop and a short wire (estimate). Hold on that path is
easy because the launch is late.

Root clock gate
---------------

The root gate is an integrated clock gate on the trunk, ahead of the whole tree.
It serves the idle power target, at the price of about 35 ps of insertion.

* It closes only after every partition's busy flag, the allocator, the register port
  and the command logic have been idle for 16 cycles, and never while any
  ``txP_valid`` is high.
* From the close request every partition holds ``rx_ready`` low (``cfg_pause``)
  until the tree runs again. The 16 cycles are longer than the round trip from the
  gate logic to the partitions and back, so a record accepted as the pause goes out
  keeps the gate open.
* Any ``rxP_valid``, or a ``reg_req`` through its synchronizer, wakes it. A record
  that wakes it is accepted at the fifth ``clk`` edge after the first edge that
  samples its ``rxP_valid`` high.
* While the core reset is asserted, and for the depth of the reset pipeline after
  its release, the root gate and every partition gate are held open, so a reset
  always reaches every flop.
* ``test_mode`` opens it for scan.

Partition and register-group gates
----------------------------------

Each partition has its own root gate at its clock entry, with its enable logic on
the ungated clock from the pin. The gate is open while the partition holds work,
while a record is offered, when a register access or a restart arrives, during reset
and its pipeline, and in scan. The ``cfg_*`` pin registers run on the ungated clock,
so an access or restart that arrives while the gate is closed is not lost. The gate
and the partition's tree share the partition budget, planned at 230 ps.

Register groups of at least eight flops that share an enable get a clock gate from
synthesis. Yosys forms them just ahead of flop mapping, after a register's synchronous
reset has been put under its enable, so that reset or enable opens the gate. The scan
stage moves each gate's SE pin to ``test_mode``. The partition has 23 such gates over
908 of its 5,444 flops (run P2).

The root gate and the group gates are SLVT cells (ICGx4 and ICGx2), and the partition's
tree uses SLVT buffers. With RVT cells the mean register arrival was 540 ps at SS, which
leaves no room for the H-tree within the 595 ps insertion limit. The clock pin drives the
root gate directly, and the free-running registers get a buffer of their own that the
tree builder delays to the gated registers' arrival. Below that buffer, the tree
builder's own delay buffers included, every net is split by height into groups of at
most 12 registers, each behind a BUFx12f at its centre, which holds the clock-pin slew
of the ``cfg_*`` pin registers under the 60 ps limit at TT.

Reset synchronizers
-------------------

Each asynchronous reset input is captured by the two flops of a ``reset_sync``,
which assert asynchronously and release on the clock. Both the assertion and the
release then pass through two ordinary flops of the receiving clock before any
functional logic sees them, so every functional flop takes a synchronous reset that
timing analysis covers. Only the capture flops are asynchronous, and they stay out of
the scan chains.

.. list-table::
   :header-rows: 1

   * - Input
     - Clock
     - Drives
   * - ``rst_n``
     - ``clk``, free-running branch
     - the top's core logic, the hold-open of every clock gate, and the reset
       pipeline to every partition's ``rst`` pin
   * - ``rst_n``
     - ``reg_clk``
     - the register side, held in reset while the core is
   * - ``reg_rst_n``
     - ``reg_clk``
     - the register side

Each partition registers ``rst`` at its edge on the ungated clock and drives its
functional logic from that register.

Register clock
--------------

``reg_clk`` enters on the west edge and feeds a small local tree for the register
side at the west end of the spine. It is not part of the H-tree and has no insertion
target of its own beyond the 4.5 ns port budget.

The register port takes any ``reg_clk`` frequency up to 100 MHz, at any phase against
``clk``. The constraints time it at 10 ns, the fastest. Every crossing is a level that
the handshake holds until the other side has answered through its ``bit_sync``, so no
crossing needs a lower frequency. The core reset is the one exception. Its ``reg_clk``
copy reaches the register side at the third ``reg_clk`` edge after ``rst_n`` falls, and
that edge must come before the counter sweep after the shortest core reset ends, about
97 ns after the fall. Otherwise the core can carry out a ``reg_req`` held across the
reset once before the register side is reset and once after it. Below 35 MHz
``rst_n`` is therefore held low for at least three ``reg_clk`` cycles as well.

Scan
----

We use full scan with mux-D flops. Every functional flop becomes an SDFHx1, which has
only a QN output, so the chains invert. A bit leaves a chain inverted once per flop
it passed. The capture flops of the reset synchronizers, the clock-gate latches and
the SRAMs are not scanned. Scan is inserted by our own odb script after synthesis,
because the flow's scan_replace fails on ASAP7.

Each partition has four chains of about equal length. Each chain ends on a lockup
latch (DLLx1, open while the clock is low) in front of its ``scan_out`` pin. The
latch holds the last bit for half a shift cycle, which covers the hold of the stitch
to the neighbouring partition under OCV.

.. list-table::
   :header-rows: 1

   * - Chain (``scan_in``/``scan_out`` bit)
     - Clock
     - Path
   * - 0 to 3
     - ``clk``
     - west edge, chain k of partitions 0, 1, 2 and 3, east edge
   * - 4 to 7
     - ``clk``
     - west edge, chain k - 4 of partitions 4, 5, 6 and 7, east edge
   * - 8, 9
     - ``clk``
     - the top's own ``clk`` flops along the spine, west to east
   * - 10
     - ``reg_clk``
     - the register side's flops, from the west end to the east edge

A scan shift simulation passes a pattern through every chain and expects it back
after as many shifts as the chain has flops, inverted once per flop.

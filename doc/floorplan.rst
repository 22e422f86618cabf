Chimbote-A2A floorplan
======================

The die is a rectangle of about 488 x 245 um (2:1) with two rows of four
partitions and a spine between them. The north row holds partitions 0 to 3 in R0
and the south row partitions 4 to 7 in MX, both numbered west to east. Every
partition has its ingress and egress on its outer long edge and its spine pins on
its inner long edge, facing the spine. The spine holds the allocator, the counter
macros, the pipeline stations and, at its west end, the register port and the clock
entry.

The floorplan is derived from the data flow and the estimates in Chimbote-A2A
specification. The sections below give the plan's estimate, section Measured sizes
gives what the first synthesis and placement of the full RTL showed, and section RTL
freeze and outline gives the outline fixed from the routed partition.

Partition size
--------------

We size the partition core for 54% utilization after routing, not at synthesis,
since the clock tree, hold buffers and repair add cell area. Utilization counts
cells and macros against the core area.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Note
   * - cells at synthesis
     - 2,900
     - 22,000 cells (estimate)
   * - cells after routing
     - 3,335
     - about 15% growth, the middle of the 8 to 24% found in the design review
   * - macros
     - 1,475
     - four 64x28 and four 128x64
   * - needed at 54%
     - 8,907
     - (3,335 + 1,475) / 0.54
   * - core 112 x 80 um
     - 8,960
     - 53.7% after routing, 48.8% at synthesis

A core of 105 x 76 um would already show 54.8% at synthesis and land at 58 to 64%
after routing, which is why the plan grew to 112 x 80 um.

Die
---

The die is built up from the partitions.

* Width 488 um is a 5 um west margin, four partitions of 112 um, three channels of
  10 um and a 5 um east margin.
* Height 245 um is a 5 um south strip, a partition of 80 um, the spine of 75 um, a
  partition of 80 um and a 5 um north strip.

The origin is the south-west die corner.

.. list-table::
   :header-rows: 1

   * - Instance
     - Row
     - Orientation
     - Lower-left corner (um)
     - Clock pin (um)
   * - ``u_partition_0``
     - north
     - R0
     - (5, 160)
     - (61, 160)
   * - ``u_partition_1``
     - north
     - R0
     - (127, 160)
     - (183, 160)
   * - ``u_partition_2``
     - north
     - R0
     - (249, 160)
     - (305, 160)
   * - ``u_partition_3``
     - north
     - R0
     - (371, 160)
     - (427, 160)
   * - ``u_partition_4``
     - south
     - MX
     - (5, 5)
     - (61, 85)
   * - ``u_partition_5``
     - south
     - MX
     - (127, 5)
     - (183, 85)
   * - ``u_partition_6``
     - south
     - MX
     - (249, 5)
     - (305, 85)
   * - ``u_partition_7``
     - south
     - MX
     - (371, 5)
     - (427, 85)

Partitions c and c + 4 form column c, centred at x = 61 + 122c um. The channels
between partitions are plain, 10 um wide against the 12 um limit, and hold no
standard cells. The 5 um north and south strips hold the top's port buffers, and
the west and east margins carry the scan stitches to the die pins.

MX mirrors the south row about the x axis, so its outer edge faces south while
every pin keeps its x position. The same ``alloc_base`` bit of the north and the
south partition of a column therefore sits at the same x, and station B drives both
straight across the spine. A 180 degree rotation would reverse the pin order and
send all 512 base nets of a column across its centre line.

Spine
-----

The spine is 75 um tall and runs the full die width between y = 85 and 160 um.

* The register port, the reset synchronizers and the clock entry with the root
  gate sit at the west end.
* Station A of each partition sits beside that partition's inner edge.
* Station B of each column sits at the column centre, between its two partitions.
* The allocator sits at the die centre, x = 244 um.
* The eight counter macros form two groups of four, one on either side of the
  allocator. Both groups sit in one row along the south spine edge, so that no
  vertical cut crosses more than one macro. Each macro's pin edge faces the
  allocator (west group MY, east group R0), with a small gap between macros for
  pin access from M5.

The kit's 64x64 macro is 8.36 um wide and 28 um tall, so a group is about 34 um
wide and blocks M1 to M4 over 28 um of the spine height.

About 1,150 wires cross any vertical cut of the spine: the base (512), the
prefixes of four partitions (384), requests (160), the register bus, scan and reset.
They run east-west on M4 and M6, and the demand on those two layers must stay under
60%.

.. list-table::
   :header-rows: 1

   * - Cut
     - M4 tracks (48 nm)
     - M6 tracks (64 nm)
     - Total
     - Demand
   * - through a macro group
     - 979 (47 um free)
     - 1,171
     - 2,150
     - 53%
   * - clear of the macros
     - 1,562
     - 1,171
     - 2,733
     - 42%

At a macro cut the M6 power straps and the clock trunk may take up to 233 tracks,
about 15 um of the 75 um, before the demand reaches 60%. The spine is sized by its
wires, so its cell density is low, about 11% (2,100 um2 of cells and 1,873 um2 of
macros in about 36,600 um2, estimate).

Pins
----

Partition pins use M4 and M5, with M5 on the long edges and M4 on the short edges.
Pin sides are given in the partition's own coordinates, in which the outer edge is
north.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - outer long edge, west half
     - ``rx_valid``, ``rx_ready``, ``rx_data``
     - 66
   * - outer long edge, east half
     - ``tx_valid``, ``tx_ready``, ``tx_data``, ``tx_count``, ``tx_dest``,
       ``tx_context``
     - 273
   * - inner long edge
     - ``alloc_*``, ``cfg_*``, ``rst``, ``busy``, ``scan_en``, ``test_mode``, with
       ``clk`` at the midpoint
     - 729
   * - west short edge
     - ``scan_in``
     - 4
   * - east short edge
     - ``scan_out``
     - 4

The inner edge carries 729 pins in 112 um, about a third of the 2,333 M5 tracks
there. ``alloc_base`` is spread along the whole inner edge in bit order.

The die pins sit on M5 on the north and south edges and on M4 on the west and
east edges.

.. list-table::
   :header-rows: 1

   * - Die edge
     - Ports
     - Count
   * - north
     - ``rxP_*`` over the west half and ``txP_*`` over the east half of partition P,
       P = 0 to 3
     - 1,356
   * - south
     - the same for P = 4 to 7
     - 1,356
   * - west
     - ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``reg_*``, ``scan_en``,
       ``test_mode``, ``scan_in``
     - 100
   * - east
     - ``scan_out``
     - 11

On the west and east edges ``scan_in`` and ``scan_out`` bits 0 to 3 sit at the height
of the north row, bits 4 to 7 at the south row and bits 8 to 10 in the spine. Chain
10 starts at the register port in the west end and is buffered along the spine to
the east edge.

Partition layout
----------------

In the partition's own coordinates the units follow the record's path.

.. image:: images/partition_routed.png
   :width: 450
   :alt: routed partition with the table column in the north-west corner and the four banks across the middle

The picture shows the routed partition of run P10 without its lowest two metal layers.

* The four table macros stand in a column near the ``rx`` pins in the north-west
  corner, with their pin edges facing east towards the lookup and merge logic.
  The kit's macros have all pins on their west edge in R0, so the tables are
  placed MY.
* The four bank macros stand in a row across the middle of the partition as two
  facing pairs, bank 0 (MY) facing bank 1 (R0) and bank 2 (MY) facing bank 3 (R0),
  with the coalescer logic between the members of each pair.
* The request, offset and register logic runs along the inner edge, next to the
  ``alloc_*`` and ``cfg_*`` pins.
* The egress logic sits between the banks and the ``tx`` pins in the north-east.

Layers
------

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Power
   * - partition
     - M1 to M6
     - M1/M2 rails, M5/M6 straps, nothing above M6
   * - top
     - M1 to M7
     - M5/M6 straps in the spine and strips, M7 straps, M8/M9 mesh

The H-tree runs on M7 over the partitions and may use M6 only in the spine and
channels. In this floorplan every tap is on an inner edge, so the trunk and branches
run east-west in the spine on M6, the drops run north-south on M7, and no clock
wire needs to cross a partition. The clock structure is in Chimbote-A2A clocking.

Power grid
----------

The grid is sized from the current it carries. The design draws about 303 mW, so
433 mA enter at VDD and leave at VSS, and each bump carries about 9 mA.

* In each partition, M1/M2 rails run along the cell rows and M5/M6 straps cover the
  core, M5 every 4.32 um and M6 every 5.4 um. Macro grids join the SRAMs' M4 power
  pins to M5. The supplies leave the partition on its M6 straps.
* In the top, rails and M5/M6 straps cover the spine and strips. M7 straps every
  10.8 um join them to M8, and over each partition a VDD and a VSS M7 strap every
  5.4 um (20% of M7) join the partition's M6 straps to M8. The counter macros get
  M5 straps every 1.08 um and M6 and M7 straps every 5.4 um over them, down to their
  M4 bars.
* M8 and M9 carry only power. Both take 2 um straps, the widest that the M9 rules
  allow, with 1 um between a VDD and a VSS strap, so each net has a third of each
  layer.
* Power enters at a bump array on M9 with VDD and VSS alternating on a 40 um grid, 15
  by 7 bumps. A bump's 16 um pad covers two or three M9 straps of its own net and feeds
  each at three points. Sign-off gets those points as ``power.sources``, never every
  strap.

The static IR drop budget is 2.0% in the top and 0.5% inside a partition, since the
drops of the two levels add to at most 2.5% per rail. In run T5 the top dropped 6.28%.
A breakdown of that run's drop by layer (``scripts/ir_breakdown.py``) put 17.7 mV of a
partition pin's 33.4 mV in M9 and 13.1 and 12.3 mV of the worst counter macro's 44.1 mV
in M8 and M7, which set the sizes above. Estimates of the present grid with OpenROAD's
own drop analysis gave 1.42% on VDD and 1.15% on VSS, with the counter macros at the
5.5 mW that sign-off gives each. The partition's straps are in run P5.

Measured sizes
--------------

The first synthesis of the full partition RTL gave 37,710 cells and 4,694 um2 of
cells, against the estimate of 22,000 cells and 2,900 um2 (run P1). The scan swap adds
397 um2. With the same 15% growth and 54% target, the core needs
((4,694 + 397) x 1.15 + 1,475) / 0.54, about 13,570 um2, which the flow lays out as
137.4 x 98.8 um inside a partition of 138.5 x 99.9 um.

The die then becomes 594.0 x 284.9 um (2.09:1): two 5 um strips, two partitions of
99.9 um and a spine of 74.8 um in height, and two 5 um margins, four partitions and
three 10 um channels in width (run T1). Every other rule in this document stands as
written, with the partition and column positions scaled to the measured width.

RTL freeze and outline
----------------------

The RTL is frozen at the commit that carries this section. Later RTL changes need a
reason from a report, a review or a failing test, named in runs/.

The outline is derived from the first routed partition (run P3), whose clock tree,
hold buffers and repair are all in place. We no longer estimate growth.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Note
   * - standard cells after routing
     - 5,372.7
     - logic 5,301.1 and taps 71.6, fill left out (run P3)
   * - macros
     - 1,474.7
     - four 64x28 and four 128x64
   * - needed at 54%
     - 12,680
     - (5,372.7 + 1,474.7) / 0.54
   * - frozen core 133.056 x 95.58 um
     - 12,718
     - 53.8% with run P3's cells, aspect 1.39, whole row pairs and 0.432 um steps

The partition is then 134.136 x 96.66 um with its 0.54 um margin. The die follows
from it as before, except that each row of partitions stands where the partitions'
side pins meet the top's M4 tracks.

* Width 576.72 um is two 5 um margins, four partitions of 134.136 um and three
  10 um channels, on the 0.432 um grid.
* Height 281.07 um is the south strip of 5.94 um, two partitions of 96.66 um, the
  spine of 76.68 um and the north strip of 5.13 um, on the 0.27 um row grid.

The die is 2.05:1.

Row positions
-------------

The partition's scan and test pins on its short edges are M4 pins on the
partition's own M4 tracks, which start at 12 nm and repeat every 48 nm. The top
has the same tracks from its own origin, so a row of partitions can stand only at
a height where both sets meet. The rows stand on the 0.27 um row grid, and the two
grids meet only every 2.16 um. For the south row, which is mirrored, the pin's
distance from the partition's top edge counts instead of its distance from the
bottom edge.

The floorplan stage therefore reads the side pins from the partition abstract and
places each row at the lowest aligned height that keeps the planned strip and
spine. The south row then stands at y = 5.94 um and the north row at
y = 179.28 um, and the spine grows from 75 to 76.68 um. With the rows on the plain
row grid the router found no access point on ``scan_in[0]`` of ``u_partition_0``
and ``u_partition_4`` (run T3).

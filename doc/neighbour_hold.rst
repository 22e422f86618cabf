Hold closure between neighbours
===============================

We generated this section with ``python3 scripts/flat/neighbour_table.py --build build/flat --run
'runs P11 and T21'`` from the flat timing sessions at SS and FF in func and shift on both levels'
final netlists and SPEF of runs P11 and T21, at commit 860cb6aeb1. All slacks are in ps, with the 10
ps hold and 35 ps setup uncertainty and 5% OCV of the sign-off constraints. The scan classes come
from the shift sessions and every other class from the func sessions.

A hold buffer is an instance whose name starts with ``hold``, and we count each one once if it lies
on the worst FF hold path to any endpoint of its class. The common clock point is the last pin
shared by the launch and capture clock paths of the class's worst FF hold path, and the figures
after it are the clock reconvergence pessimism removed on that path at FF and at SS.

.. list-table::
   :header-rows: 1

   * - Class
     - Direction
     - Hold FF
     - Hold SS
     - Setup SS
     - Hold buffers in the top (um2)
     - Hold buffers in the partitions (um2)
     - Common clock point (credit FF / SS)
   * - Partition and station A
     - partition to station A (``alloc_req_*``, ``busy``)
     - 38.6
     - 63.5
     - 811.3
     - 0 (0.00)
     - 0 (0.00)
     - ``clock_tap_3/Y`` (31.0 / 44.5)
   * - Partition and station A
     - station A to partition (``rst``)
     - 49.3
     - 170.6
     - 792.4
     - 0 (0.00)
     - 8 (0.82)
     - ``clock_tap_5/Y`` (32.2 / 46.5)
   * - Station B and partitions
     - station B to partitions (``alloc_base``, ``alloc_prefix``)
     - 41.2
     - 181.9
     - 508.5
     - 0 (0.00)
     - 4864 (496.42)
     - ``clock_column_2/Y`` (29.3 / 42.2)
   * - Station B and partitions
     - partitions to station B
     - no path
     - no path
     - no path
     - -
     - -
     - -
   * - Stations and allocator
     - stations to allocator
     - 13.6
     - 49.2
     - 650.0
     - 48 (4.90)
     - 0 (0.00)
     - ``clock_trunk_1/Y`` (10.2 / 17.3)
   * - Stations and allocator
     - allocator to stations
     - 17.5
     - 75.1
     - 488.1
     - 233 (23.78)
     - 0 (0.00)
     - ``clock_trunk_1/Y`` (10.2 / 17.3)
   * - Scan stitches
     - ``scan_out`` to the next partition's ``scan_in``
     - 5058.2
     - 5134.1
     - 4606.1
     - 0 (0.00)
     - 24 (2.45)
     - ``clock_centre/Y`` (20.1 / 29.8)
   * - Scan ports
     - ``scan_in`` ports to the row's first partition
     - 59.5
     - 164.4
     - 6461.9
     - 0 (0.00)
     - 8 (0.82)
     - none, a port is one end
   * - Scan ports
     - row's last partition to ``scan_out`` ports
     - 5086.0
     - 5150.8
     - 1721.1
     - 0 (0.00)
     - 0 (0.00)
     - none, a port is one end
   * - Register bus
     - ``cfg_*`` inputs into each partition
     - 19.4
     - 179.6
     - 304.6
     - 0 (0.00)
     - 368 (37.56)
     - ``clock_trunk_1/Y`` (10.2 / 17.3)
   * - Register bus
     - ``cfg_rdata`` and ``cfg_done`` out
     - 44.7
     - 68.7
     - 846.7
     - 0 (0.00)
     - 0 (0.00)
     - ``clock_tap_3/Y`` (31.0 / 44.5)

The worst slack of each class by partition follows, as hold at FF and at SS, then setup at SS. A
station B serves the north and the south partition of its column, so its figures stand under both. A
dash marks a partition that the class does not reach.

.. list-table::
   :header-rows: 1

   * - Class
     - Direction
     - ``u_partition_0``
     - ``u_partition_1``
     - ``u_partition_2``
     - ``u_partition_3``
     - ``u_partition_4``
     - ``u_partition_5``
     - ``u_partition_6``
     - ``u_partition_7``
   * - Partition and station A
     - partition to station A (``alloc_req_*``, ``busy``)
     - 49.5 / 81.7 / 819.5
     - 47.8 / 78.3 / 822.8
     - 43.6 / 70.2 / 825.8
     - 38.6 / 64.7 / 832.7
     - 41.5 / 68.0 / 835.6
     - 48.8 / 79.9 / 823.3
     - 44.9 / 80.1 / 811.3
     - 38.8 / 63.5 / 828.8
   * - Partition and station A
     - station A to partition (``rst``)
     - 51.4 / 178.1 / 832.9
     - 49.3 / 170.9 / 840.2
     - 60.3 / 198.2 / 805.3
     - 57.7 / 188.5 / 817.1
     - 60.6 / 194.0 / 815.1
     - 49.3 / 170.6 / 840.6
     - 69.6 / 211.6 / 792.4
     - 57.8 / 188.5 / 816.9
   * - Station B and partitions
     - station B to partitions (``alloc_base``, ``alloc_prefix``)
     - 47.3 / 191.2 / 617.7
     - 49.4 / 197.9 / 607.8
     - 41.2 / 181.9 / 605.1
     - 43.8 / 187.6 / 593.5
     - 46.8 / 195.3 / 612.2
     - 52.0 / 203.4 / 601.9
     - 46.5 / 194.6 / 508.5
     - 50.9 / 194.1 / 590.8
   * - Stations and allocator
     - stations to allocator
     - 41.5 / 66.6 / 650.0
     - 44.2 / 86.1 / 710.8
     - 23.8 / 72.7 / 750.5
     - 13.6 / 100.1 / 728.2
     - 41.5 / 66.6 / 650.6
     - 35.5 / 56.5 / 732.3
     - 23.8 / 49.2 / 750.5
     - 13.6 / 100.1 / 683.9
   * - Stations and allocator
     - allocator to stations
     - 28.5 / 155.5 / 488.1
     - 17.5 / 121.4 / 614.1
     - 32.4 / 123.5 / 577.4
     - 25.8 / 75.1 / 511.7
     - 28.5 / 155.5 / 488.1
     - 17.5 / 121.4 / 614.1
     - 31.3 / 123.5 / 577.4
     - 25.8 / 75.1 / 511.7
   * - Scan stitches
     - ``scan_out`` to the next partition's ``scan_in``
     - - / - / -
     - 5064.4 / 5142.9 / 4617.9
     - 5060.4 / 5136.5 / 4606.1
     - 5065.5 / 5148.3 / 4610.8
     - - / - / -
     - 5063.0 / 5142.1 / 4620.4
     - 5058.2 / 5134.1 / 4609.4
     - 5065.2 / 5148.1 / 4611.5
   * - Scan ports
     - ``scan_in`` ports to the row's first partition
     - 60.7 / 172.1 / 6461.9
     - - / - / -
     - - / - / -
     - - / - / -
     - 59.5 / 164.4 / 6518.6
     - - / - / -
     - - / - / -
     - - / - / -
   * - Scan ports
     - row's last partition to ``scan_out`` ports
     - - / - / -
     - - / - / -
     - - / - / -
     - 5086.1 / 5150.8 / 1721.1
     - - / - / -
     - - / - / -
     - - / - / -
     - 5086.0 / 5151.1 / 1721.6
   * - Register bus
     - ``cfg_*`` inputs into each partition
     - 73.4 / 274.5 / 485.6
     - 22.2 / 192.9 / 587.5
     - 36.3 / 192.1 / 450.9
     - 151.7 / 396.7 / 316.0
     - 83.5 / 284.8 / 470.3
     - 21.6 / 179.6 / 594.1
     - 19.4 / 182.2 / 482.7
     - 152.2 / 405.4 / 304.6
   * - Register bus
     - ``cfg_rdata`` and ``cfg_done`` out
     - 55.4 / 87.5 / 846.7
     - 52.5 / 80.1 / 847.5
     - 50.2 / 76.4 / 852.2
     - 44.7 / 69.1 / 858.4
     - 45.3 / 70.7 / 861.4
     - 53.9 / 83.3 / 851.0
     - 45.7 / 73.8 / 867.9
     - 45.0 / 68.7 / 861.5

We found no timed path from partitions to station B. No partition pin drives station B in the top's
RTL, so that direction is looked for but not required.

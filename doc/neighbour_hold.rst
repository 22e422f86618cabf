Hold closure between neighbours
===============================

We generated this section with ``python3 scripts/flat/neighbour_table.py --build build/flat --run
'runs P6 and T14'`` from the flat timing sessions at SS and FF in func and shift on both levels'
final netlists and SPEF of runs P6 and T14, at commit f3a8254f36. All slacks are in ps, with the 10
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
     - 53.5
     - 47.9
     - 875.0
     - 0 (0.00)
     - 0 (0.00)
     - ``clock_tap_0/Y`` (33.2 / 49.6)
   * - Partition and station A
     - station A to partition (``rst``)
     - 36.9
     - 197.7
     - 738.0
     - 0 (0.00)
     - 24 (1.75)
     - ``clock_tap_1/Y`` (33.9 / 50.5)
   * - Station B and partitions
     - station B to partitions (``alloc_base``, ``alloc_prefix``)
     - 37.2
     - 185.4
     - 475.9
     - 0 (0.00)
     - 20528 (1496.49)
     - ``clock_column_3/Y`` (32.2 / 47.5)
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
     - 12.3
     - 8.9
     - 608.0
     - 16 (1.63)
     - 0 (0.00)
     - ``clock_trunk_1/Y`` (11.1 / 20.6)
   * - Stations and allocator
     - allocator to stations
     - 5.5
     - 98.1
     - 354.3
     - 396 (40.42)
     - 0 (0.00)
     - ``clock_trunk_1/Y`` (11.1 / 20.6)
   * - Scan stitches
     - ``scan_out`` to the next partition's ``scan_in``
     - 5072.7
     - 5156.5
     - 4592.9
     - 0 (0.00)
     - 96 (7.00)
     - ``clock_centre/Y`` (21.7 / 33.7)
   * - Scan ports
     - ``scan_in`` ports to the row's first partition
     - 58.8
     - 162.3
     - 6491.7
     - 6 (0.61)
     - 32 (2.33)
     - none, a port is one end
   * - Scan ports
     - row's last partition to ``scan_out`` ports
     - 5095.6
     - 5152.4
     - 1722.0
     - 0 (0.00)
     - 0 (0.00)
     - none, a port is one end
   * - Register bus
     - ``cfg_*`` inputs into each partition
     - 22.3
     - 280.3
     - 28.5
     - 22 (2.25)
     - 1440 (104.98)
     - ``clock_trunk_0/Y`` (6.6 / 20.6)
   * - Register bus
     - ``cfg_rdata`` and ``cfg_done`` out
     - 53.8
     - 46.3
     - 855.3
     - 0 (0.00)
     - 0 (0.00)
     - ``clock_tap_0/Y`` (33.2 / 49.6)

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
     - 53.5 / 47.9 / 905.9
     - 63.8 / 66.3 / 888.8
     - 66.1 / 68.7 / 881.8
     - 60.3 / 57.2 / 897.1
     - 56.2 / 52.3 / 906.5
     - 56.5 / 49.8 / 906.7
     - 68.7 / 74.8 / 875.0
     - 60.0 / 56.7 / 897.1
   * - Partition and station A
     - station A to partition (``rst``)
     - 46.4 / 217.2 / 772.3
     - 36.9 / 197.7 / 792.9
     - 43.2 / 213.8 / 775.7
     - 44.0 / 211.6 / 776.5
     - 51.8 / 230.8 / 757.8
     - 43.7 / 210.7 / 777.6
     - 59.1 / 247.4 / 738.0
     - 49.8 / 226.0 / 762.5
   * - Station B and partitions
     - station B to partitions (``alloc_base``, ``alloc_prefix``)
     - 50.9 / 231.7 / 482.9
     - 46.1 / 213.1 / 482.6
     - 53.4 / 238.7 / 477.3
     - 37.2 / 185.4 / 499.0
     - 48.9 / 216.6 / 480.7
     - 52.8 / 221.4 / 479.6
     - 57.2 / 259.6 / 475.9
     - 44.3 / 208.4 / 498.1
   * - Stations and allocator
     - stations to allocator
     - 57.8 / 38.5 / 608.0
     - 25.7 / 8.9 / 720.7
     - 15.4 / 52.6 / 801.0
     - 12.3 / 50.5 / 724.1
     - 57.8 / 38.5 / 670.8
     - 25.7 / 8.9 / 739.1
     - 15.4 / 21.0 / 826.6
     - 12.3 / 50.5 / 678.3
   * - Stations and allocator
     - allocator to stations
     - 34.1 / 205.1 / 410.3
     - 22.4 / 128.2 / 507.2
     - 5.5 / 98.1 / 412.8
     - 29.7 / 113.7 / 354.3
     - 34.1 / 205.1 / 410.3
     - 22.4 / 128.2 / 507.2
     - 5.5 / 98.1 / 412.8
     - 29.7 / 113.7 / 354.3
   * - Scan stitches
     - ``scan_out`` to the next partition's ``scan_in``
     - - / - / -
     - 5074.4 / 5159.4 / 4609.9
     - 5074.5 / 5158.1 / 4592.9
     - 5081.6 / 5168.3 / 4600.7
     - - / - / -
     - 5077.1 / 5162.8 / 4607.6
     - 5072.7 / 5156.5 / 4595.9
     - 5081.6 / 5168.5 / 4601.7
   * - Scan ports
     - ``scan_in`` ports to the row's first partition
     - 62.5 / 168.9 / 6491.7
     - - / - / -
     - - / - / -
     - - / - / -
     - 58.8 / 162.3 / 6502.5
     - - / - / -
     - - / - / -
     - - / - / -
   * - Scan ports
     - row's last partition to ``scan_out`` ports
     - - / - / -
     - - / - / -
     - - / - / -
     - 5098.4 / 5155.9 / 1737.3
     - - / - / -
     - - / - / -
     - - / - / -
     - 5095.6 / 5152.4 / 1722.0
   * - Register bus
     - ``cfg_*`` inputs into each partition
     - 73.4 / 345.2 / 283.8
     - 38.5 / 298.9 / 390.4
     - 36.0 / 281.5 / 153.3
     - 107.5 / 393.6 / 53.2
     - 77.9 / 353.8 / 270.2
     - 22.3 / 280.3 / 520.3
     - 39.0 / 300.1 / 128.2
     - 152.3 / 471.9 / 28.5
   * - Register bus
     - ``cfg_rdata`` and ``cfg_done`` out
     - 53.8 / 46.3 / 873.8
     - 61.4 / 60.5 / 855.3
     - 66.5 / 69.2 / 859.1
     - 57.7 / 52.8 / 867.2
     - 56.9 / 52.8 / 874.2
     - 55.4 / 48.4 / 872.2
     - 59.8 / 58.2 / 883.7
     - 56.7 / 50.8 / 870.2

We found no timed path from partitions to station B. No partition pin drives station B in the top's
RTL, so that direction is looked for but not required.

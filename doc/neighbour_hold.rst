Hold closure between neighbours
===============================

We generated this section with ``python3 scripts/flat/neighbour_table.py --build build/flat --run
'runs P10 and T18'`` from the flat timing sessions at SS and FF in func and shift on both levels'
final netlists and SPEF of runs P10 and T18, at commit b3bab56ae4. All slacks are in ps, with the 10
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
     - 50.2
     - 39.7
     - 876.9
     - 0 (0.00)
     - 0 (0.00)
     - ``clock_tap_7/Y`` (32.1 / 48.6)
   * - Partition and station A
     - station A to partition (``rst``)
     - 36.7
     - 180.5
     - 765.7
     - 0 (0.00)
     - 16 (1.17)
     - ``clock_tap_1/Y`` (33.7 / 50.2)
   * - Station B and partitions
     - station B to partitions (``alloc_base``, ``alloc_prefix``)
     - 36.8
     - 199.1
     - 507.9
     - 0 (0.00)
     - 21720 (1583.39)
     - ``clock_column_0/Y`` (31.0 / 46.3)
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
     - 15.1
     - 31.9
     - 587.8
     - 26 (2.65)
     - 0 (0.00)
     - ``clock_trunk_1/Y`` (10.9 / 20.4)
   * - Stations and allocator
     - allocator to stations
     - 17.5
     - 96.2
     - 359.1
     - 368 (37.56)
     - 0 (0.00)
     - ``clock_trunk_1/Y`` (10.9 / 20.4)
   * - Scan stitches
     - ``scan_out`` to the next partition's ``scan_in``
     - 5072.5
     - 5155.6
     - 4588.0
     - 0 (0.00)
     - 84 (6.12)
     - ``clock_pair_west/Y`` (28.1 / 42.0)
   * - Scan ports
     - ``scan_in`` ports to the row's first partition
     - 67.1
     - 192.0
     - 6437.7
     - 8 (0.82)
     - 28 (2.04)
     - none, a port is one end
   * - Scan ports
     - row's last partition to ``scan_out`` ports
     - 5077.6
     - 5132.6
     - 1720.2
     - 0 (0.00)
     - 0 (0.00)
     - none, a port is one end
   * - Register bus
     - ``cfg_*`` inputs into each partition
     - 20.9
     - 261.8
     - -160.3
     - 23 (2.35)
     - 1464 (106.73)
     - ``clock_trunk_1/Y`` (10.9 / 20.4)
   * - Register bus
     - ``cfg_rdata`` and ``cfg_done`` out
     - 40.6
     - 18.0
     - 871.7
     - 0 (0.00)
     - 0 (0.00)
     - ``clock_tap_3/Y`` (32.3 / 48.6)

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
     - 61.0 / 61.2 / 890.9
     - 64.6 / 66.1 / 886.4
     - 58.9 / 52.5 / 903.6
     - 51.7 / 39.7 / 913.3
     - 63.2 / 67.6 / 884.1
     - 63.1 / 64.5 / 889.7
     - 66.4 / 69.9 / 876.9
     - 50.2 / 40.1 / 911.1
   * - Partition and station A
     - station A to partition (``rst``)
     - 40.6 / 192.8 / 799.8
     - 36.7 / 180.5 / 809.7
     - 51.8 / 218.1 / 770.4
     - 51.6 / 215.2 / 773.2
     - 39.7 / 189.4 / 802.2
     - 40.1 / 190.2 / 800.8
     - 52.1 / 213.4 / 772.9
     - 54.8 / 219.8 / 765.7
   * - Station B and partitions
     - station B to partitions (``alloc_base``, ``alloc_prefix``)
     - 43.6 / 209.9 / 586.4
     - 51.0 / 231.4 / 512.3
     - 48.7 / 220.1 / 562.4
     - 42.9 / 210.2 / 543.5
     - 36.8 / 199.1 / 585.6
     - 53.5 / 238.3 / 507.9
     - 57.9 / 255.3 / 530.1
     - 42.7 / 217.3 / 542.0
   * - Stations and allocator
     - stations to allocator
     - 60.2 / 44.0 / 587.8
     - 40.1 / 31.9 / 716.6
     - 23.2 / 49.8 / 811.0
     - 15.1 / 95.7 / 759.2
     - 60.2 / 44.0 / 655.7
     - 40.1 / 31.9 / 730.5
     - 23.2 / 40.3 / 818.8
     - 15.1 / 99.2 / 681.9
   * - Stations and allocator
     - allocator to stations
     - 49.6 / 177.8 / 454.4
     - 17.5 / 117.9 / 550.8
     - 22.3 / 104.1 / 437.9
     - 19.4 / 96.2 / 359.1
     - 49.6 / 177.8 / 454.4
     - 17.5 / 117.9 / 550.8
     - 22.3 / 104.1 / 437.9
     - 19.4 / 96.2 / 359.1
   * - Scan stitches
     - ``scan_out`` to the next partition's ``scan_in``
     - - / - / -
     - 5072.5 / 5155.6 / 4621.7
     - 5088.8 / 5172.6 / 4588.0
     - 5072.9 / 5158.4 / 4619.7
     - - / - / -
     - 5074.3 / 5157.9 / 4620.0
     - 5087.2 / 5170.9 / 4590.0
     - 5073.1 / 5158.6 / 4619.6
   * - Scan ports
     - ``scan_in`` ports to the row's first partition
     - 77.5 / 208.6 / 6437.7
     - - / - / -
     - - / - / -
     - - / - / -
     - 67.1 / 192.0 / 6490.8
     - - / - / -
     - - / - / -
     - - / - / -
   * - Scan ports
     - row's last partition to ``scan_out`` ports
     - - / - / -
     - - / - / -
     - - / - / -
     - 5077.6 / 5132.6 / 1732.5
     - - / - / -
     - - / - / -
     - - / - / -
     - 5081.9 / 5141.9 / 1720.2
   * - Register bus
     - ``cfg_*`` inputs into each partition
     - 80.4 / 359.5 / 382.4
     - 30.7 / 291.4 / 492.5
     - 51.1 / 295.7 / -29.7
     - 145.4 / 469.6 / -153.0
     - 92.9 / 376.3 / 372.4
     - 20.9 / 261.8 / 493.9
     - 61.7 / 327.3 / 10.4
     - 155.1 / 483.4 / -160.3
   * - Register bus
     - ``cfg_rdata`` and ``cfg_done`` out
     - 52.7 / 44.1 / 876.3
     - 51.0 / 39.7 / 871.7
     - 48.2 / 32.0 / 891.0
     - 40.6 / 18.0 / 901.2
     - 53.0 / 47.1 / 877.2
     - 50.8 / 41.5 / 879.3
     - 46.8 / 33.7 / 904.6
     - 42.4 / 24.9 / 900.1

We found no timed path from partitions to station B. No partition pin drives station B in the top's
RTL, so that direction is looked for but not required.

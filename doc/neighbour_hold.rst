Hold closure between neighbours
===============================

We generated this section with ``python3 scripts/flat/neighbour_table.py --build build/flat --run
'runs P6 and T12'`` from the flat timing sessions at SS and FF in func and shift on both levels'
final netlists and SPEF of runs P6 and T12, at commit 682dd9295a. All slacks are in ps, with the 10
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
     - 65.3
     - 71.4
     - 857.9
     - 0 (0.00)
     - 0 (0.00)
     - ``clock_tap_0/Y`` (33.1 / 49.6)
   * - Partition and station A
     - station A to partition (``rst``)
     - 26.1
     - 176.5
     - 752.2
     - 0 (0.00)
     - 24 (1.75)
     - ``clock_tap_1/Y`` (33.2 / 49.7)
   * - Station B and partitions
     - station B to partitions (``alloc_base``, ``alloc_prefix``)
     - 34.4
     - 187.9
     - 478.4
     - 0 (0.00)
     - 20528 (1496.49)
     - ``clock_column_0/Y`` (30.9 / 46.3)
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
     - 21.9
     - 46.7
     - 566.9
     - 16 (1.63)
     - 0 (0.00)
     - ``clock_trunk_1/Y`` (10.8 / 20.4)
   * - Stations and allocator
     - allocator to stations
     - 5.1
     - 81.8
     - 392.8
     - 396 (40.42)
     - 0 (0.00)
     - ``clock_trunk_0/Y`` (6.6 / 20.4)
   * - Scan stitches
     - ``scan_out`` to the next partition's ``scan_in``
     - 5075.6
     - 5159.1
     - 4592.6
     - 0 (0.00)
     - 96 (7.00)
     - ``clock_centre/Y`` (21.1 / 33.1)
   * - Scan ports
     - ``scan_in`` ports to the row's first partition
     - 52.0
     - 153.5
     - 6502.0
     - 6 (0.61)
     - 32 (2.33)
     - none, a port is one end
   * - Scan ports
     - row's last partition to ``scan_out`` ports
     - 5090.4
     - 5147.1
     - 1726.3
     - 0 (0.00)
     - 0 (0.00)
     - none, a port is one end
   * - Register bus
     - ``cfg_*`` inputs into each partition
     - 5.5
     - 226.4
     - 106.6
     - 22 (2.25)
     - 1440 (104.98)
     - ``clock_trunk_1/Y`` (10.8 / 20.4)
   * - Register bus
     - ``cfg_rdata`` and ``cfg_done`` out
     - 65.0
     - 68.7
     - 836.4
     - 0 (0.00)
     - 0 (0.00)
     - ``clock_tap_6/Y`` (32.8 / 49.6)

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
     - 65.3 / 71.4 / 884.4
     - 77.6 / 91.8 / 866.0
     - 69.9 / 74.7 / 877.1
     - 72.6 / 82.9 / 874.5
     - 68.6 / 76.9 / 885.3
     - 69.5 / 75.8 / 883.0
     - 74.0 / 93.2 / 857.9
     - 73.1 / 83.0 / 872.9
   * - Partition and station A
     - station A to partition (``rst``)
     - 35.6 / 195.7 / 797.0
     - 26.1 / 176.5 / 817.4
     - 40.2 / 209.7 / 781.1
     - 34.2 / 191.6 / 798.6
     - 39.0 / 203.7 / 787.8
     - 32.8 / 188.5 / 802.9
     - 56.4 / 236.3 / 752.2
     - 37.4 / 200.0 / 791.1
   * - Station B and partitions
     - station B to partitions (``alloc_base``, ``alloc_prefix``)
     - 40.1 / 209.4 / 510.8
     - 39.2 / 200.9 / 510.0
     - 52.0 / 236.2 / 481.0
     - 38.6 / 198.3 / 521.0
     - 34.4 / 187.9 / 509.3
     - 47.2 / 215.9 / 507.3
     - 57.0 / 259.7 / 478.4
     - 46.3 / 216.1 / 521.5
   * - Stations and allocator
     - stations to allocator
     - 93.0 / 102.5 / 566.9
     - 62.7 / 83.0 / 733.2
     - 21.9 / 46.9 / 778.7
     - 22.2 / 46.7 / 672.0
     - 93.0 / 102.5 / 658.0
     - 69.7 / 105.7 / 735.5
     - 21.9 / 46.9 / 810.5
     - 22.2 / 46.7 / 672.0
   * - Stations and allocator
     - allocator to stations
     - 5.1 / 126.4 / 392.8
     - 5.2 / 94.5 / 458.7
     - 15.5 / 97.2 / 519.6
     - 25.6 / 81.8 / 444.2
     - 5.1 / 126.4 / 392.8
     - 5.2 / 94.5 / 458.7
     - 9.6 / 97.2 / 519.6
     - 25.6 / 81.8 / 444.2
   * - Scan stitches
     - ``scan_out`` to the next partition's ``scan_in``
     - - / - / -
     - 5081.1 / 5166.8 / 4602.5
     - 5075.6 / 5159.1 / 4592.6
     - 5081.6 / 5168.8 / 4600.4
     - - / - / -
     - 5082.6 / 5168.7 / 4601.6
     - 5076.1 / 5160.0 / 4593.0
     - 5080.2 / 5167.5 / 4603.0
   * - Scan ports
     - ``scan_in`` ports to the row's first partition
     - 55.7 / 160.7 / 6502.0
     - - / - / -
     - - / - / -
     - - / - / -
     - 52.0 / 153.5 / 6511.8
     - - / - / -
     - - / - / -
     - - / - / -
   * - Scan ports
     - row's last partition to ``scan_out`` ports
     - - / - / -
     - - / - / -
     - - / - / -
     - 5093.4 / 5151.2 / 1741.7
     - - / - / -
     - - / - / -
     - - / - / -
     - 5090.4 / 5147.1 / 1726.3
   * - Register bus
     - ``cfg_*`` inputs into each partition
     - 24.1 / 271.2 / 381.2
     - 5.5 / 233.3 / 495.1
     - 21.6 / 248.5 / 229.9
     - 91.9 / 362.8 / 122.2
     - 30.6 / 279.4 / 364.9
     - 5.5 / 226.4 / 599.4
     - 26.5 / 268.1 / 196.7
     - 127.3 / 407.8 / 106.6
   * - Register bus
     - ``cfg_rdata`` and ``cfg_done`` out
     - 65.3 / 68.7 / 855.6
     - 73.1 / 84.6 / 836.4
     - 71.7 / 76.8 / 854.1
     - 68.4 / 75.4 / 845.3
     - 70.1 / 78.1 / 852.5
     - 68.0 / 73.9 / 852.8
     - 65.0 / 76.7 / 866.6
     - 69.1 / 76.0 / 849.6

We found no timed path from partitions to station B. No partition pin drives station B in the top's
RTL, so that direction is looked for but not required.

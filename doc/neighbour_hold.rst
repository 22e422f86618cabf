Hold closure between neighbours
===============================

We generated this section with ``python3 scripts/flat/neighbour_table.py --build build/flat --run
'partition run P6 and top run T9'`` from the flat timing sessions at SS and FF in func and shift on
both levels' final netlists and SPEF of partition run P6 and top run T9, at commit 68665bea1b. All
slacks are in ps, with the 10 ps hold and 35 ps setup uncertainty and 5% OCV of the sign-off
constraints. The scan classes come from the shift sessions and every other class from the func
sessions.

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
     - 44.6
     - 23.7
     - 894.4
     - 0 (0.00)
     - 0 (0.00)
     - ``clock_tap_2/Y`` (38.4 / 54.6)
   * - Partition and station A
     - station A to partition (``rst``)
     - 44.3
     - 211.5
     - 688.9
     - 0 (0.00)
     - 24 (1.75)
     - ``clock_tap_5/Y`` (38.1 / 54.1)
   * - Station B and partitions
     - station B to partitions (``alloc_base``, ``alloc_prefix``)
     - 67.3
     - 253.6
     - 351.3
     - 0 (0.00)
     - 20528 (1496.49)
     - ``clock_column_0/Y`` (36.2 / 51.0)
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
     - -44.0
     - -26.4
     - 648.3
     - 16 (1.63)
     - 0 (0.00)
     - ``clock_trunk_0/Y`` (6.7 / 15.0)
   * - Stations and allocator
     - allocator to stations
     - 3.8
     - 83.0
     - 342.5
     - 396 (40.42)
     - 0 (0.00)
     - ``clock_trunk_0/Y`` (6.7 / 15.0)
   * - Scan stitches
     - ``scan_out`` to the next partition's ``scan_in``
     - 5085.9
     - 5167.6
     - 4582.0
     - 0 (0.00)
     - 96 (7.00)
     - ``clock_centre/Y`` (26.3 / 37.8)
   * - Scan ports
     - ``scan_in`` ports to the row's first partition
     - 50.2
     - 156.7
     - 6487.2
     - 6 (0.61)
     - 32 (2.33)
     - none, a port is one end
   * - Scan ports
     - row's last partition to ``scan_out`` ports
     - 5095.8
     - 5147.4
     - 1726.5
     - 0 (0.00)
     - 0 (0.00)
     - none, a port is one end
   * - Register bus
     - ``cfg_*`` inputs into each partition
     - 8.4
     - 265.9
     - -35.1
     - 22 (2.25)
     - 1440 (104.98)
     - ``clock_trunk_0/Y`` (6.7 / 15.0)
   * - Register bus
     - ``cfg_rdata`` and ``cfg_done`` out
     - 37.6
     - 12.9
     - 868.3
     - 0 (0.00)
     - 0 (0.00)
     - ``clock_tap_6/Y`` (38.1 / 54.2)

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
     - 52.9 / 46.5 / 906.0
     - 51.9 / 40.0 / 911.2
     - 44.6 / 23.7 / 921.4
     - 59.6 / 56.5 / 897.5
     - 56.2 / 52.0 / 907.1
     - 56.5 / 49.7 / 905.9
     - 45.4 / 28.1 / 914.0
     - 60.8 / 58.4 / 894.4
   * - Partition and station A
     - station A to partition (``rst``)
     - 46.4 / 217.1 / 772.5
     - 48.7 / 221.8 / 765.6
     - 62.4 / 254.3 / 730.1
     - 45.7 / 214.6 / 772.3
     - 49.9 / 225.5 / 762.8
     - 44.3 / 211.5 / 776.6
     - 80.2 / 291.2 / 688.9
     - 48.2 / 221.5 / 766.5
   * - Station B and partitions
     - station B to partitions (``alloc_base``, ``alloc_prefix``)
     - 73.0 / 275.1 / 435.9
     - 73.6 / 268.6 / 436.9
     - 84.1 / 303.3 / 378.1
     - 69.4 / 258.2 / 410.3
     - 67.3 / 253.6 / 434.4
     - 78.4 / 277.1 / 434.4
     - 91.1 / 321.4 / 351.3
     - 75.7 / 277.1 / 407.3
   * - Stations and allocator
     - stations to allocator
     - 61.0 / 51.6 / 648.3
     - 22.2 / 6.2 / 752.0
     - 1.5 / 12.6 / 814.0
     - -44.0 / -26.4 / 723.3
     - 61.0 / 51.6 / 740.8
     - 20.8 / 3.9 / 760.0
     - 1.5 / -0.8 / 832.6
     - -44.0 / -2.2 / 723.3
   * - Stations and allocator
     - allocator to stations
     - 3.8 / 143.3 / 342.5
     - 6.4 / 130.3 / 380.2
     - 9.5 / 83.0 / 358.3
     - 21.7 / 126.6 / 343.9
     - 3.8 / 143.3 / 342.5
     - 6.4 / 130.3 / 380.2
     - 9.5 / 83.0 / 358.3
     - 21.7 / 126.6 / 343.9
   * - Scan stitches
     - ``scan_out`` to the next partition's ``scan_in``
     - - / - / -
     - 5092.7 / 5177.5 / 4590.2
     - 5085.9 / 5167.6 / 4582.2
     - 5095.2 / 5181.4 / 4585.7
     - - / - / -
     - 5093.8 / 5178.9 / 4589.7
     - 5086.8 / 5169.1 / 4582.0
     - 5093.9 / 5180.2 / 4588.1
   * - Scan ports
     - ``scan_in`` ports to the row's first partition
     - 54.0 / 164.0 / 6487.2
     - - / - / -
     - - / - / -
     - - / - / -
     - 50.2 / 156.7 / 6497.0
     - - / - / -
     - - / - / -
     - - / - / -
   * - Scan ports
     - row's last partition to ``scan_out`` ports
     - - / - / -
     - - / - / -
     - - / - / -
     - 5098.9 / 5151.5 / 1741.9
     - - / - / -
     - - / - / -
     - - / - / -
     - 5095.8 / 5147.4 / 1726.5
   * - Register bus
     - ``cfg_*`` inputs into each partition
     - 38.5 / 305.6 / 233.4
     - 28.7 / 304.5 / 346.9
     - 64.3 / 348.5 / 53.2
     - 137.5 / 460.5 / -26.4
     - 46.7 / 314.8 / 217.1
     - 8.4 / 265.9 / 486.7
     - 75.9 / 378.4 / 42.0
     - 178.3 / 512.7 / -35.1
   * - Register bus
     - ``cfg_rdata`` and ``cfg_done`` out
     - 52.8 / 43.6 / 878.9
     - 47.7 / 33.5 / 882.1
     - 46.4 / 25.8 / 899.6
     - 55.3 / 49.1 / 868.3
     - 57.7 / 53.1 / 874.3
     - 54.9 / 47.6 / 875.5
     - 37.6 / 12.9 / 922.0
     - 56.8 / 51.4 / 871.1

We found no timed path from partitions to station B. No partition pin drives station B in the top's
RTL, so that direction is looked for but not required.

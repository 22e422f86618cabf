Hold closure between neighbours
===============================

We generated this section with ``python3 scripts/flat/neighbour_table.py --build
/var/cache/chimbote/neighbour_work --run 'partition run P5 and top run T5'`` from the flat timing
sessions at SS and FF in func and shift on both levels' final netlists and SPEF of partition run P5
and top run T5, at commits 29d7ca1cd6 to 9f207239e4, which do not differ in scripts/flat,
constraints or rtl, with local changes to scripts/flat/flat.py, scripts/flat/flat_session.tcl,
scripts/flat/neighbour_table.py, scripts/flat/neighbours.tcl. All slacks are in ps, with the 10 ps
hold and 35 ps setup uncertainty and 5% OCV of the sign-off constraints. The scan classes come from
the shift sessions and every other class from the func sessions.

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
     - 57.2
     - 67.1
     - 841.8
     - 0 (0.00)
     - 0 (0.00)
     - ``clock_tap_6/Y`` (35.5 / 52.1)
   * - Partition and station A
     - station A to partition (``rst``)
     - 29.7
     - 177.5
     - 733.8
     - 0 (0.00)
     - 32 (2.33)
     - ``clock_tap_5/Y`` (38.4 / 55.1)
   * - Station B and partitions
     - station B to partitions (``alloc_base``, ``alloc_prefix``)
     - 31.2
     - 181.1
     - 286.1
     - 0 (0.00)
     - 20528 (1496.49)
     - ``clock_column_0/Y`` (36.5 / 48.5)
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
     - 1.2
     - -32.1
     - 634.7
     - 65 (4.97)
     - 0 (0.00)
     - ``clock_trunk_1/Y`` (11.7 / 21.1)
   * - Stations and allocator
     - allocator to stations
     - -23.2
     - -30.1
     - 283.0
     - 1356 (106.43)
     - 0 (0.00)
     - ``clock_trunk_1/Y`` (11.7 / 21.1)
   * - Scan stitches
     - ``scan_out`` to the next partition's ``scan_in``
     - 5089.7
     - 5176.0
     - 4546.5
     - 0 (0.00)
     - 96 (7.00)
     - ``clock_pair_east/Y`` (30.2 / 44.2)
   * - Scan ports
     - ``scan_in`` ports to the row's first partition
     - -1.9
     - 62.3
     - 6507.7
     - 7 (0.69)
     - 32 (2.33)
     - none, a port is one end
   * - Scan ports
     - row's last partition to ``scan_out`` ports
     - 5073.0
     - 5117.4
     - 1767.6
     - 0 (0.00)
     - 0 (0.00)
     - none, a port is one end
   * - Register bus
     - ``cfg_*`` inputs into each partition
     - -16.4
     - 219.6
     - 52.9
     - 60 (4.90)
     - 1480 (107.89)
     - ``clock_trunk_0/Y`` (6.3 / 21.1)
   * - Register bus
     - ``cfg_rdata`` and ``cfg_done`` out
     - 50.6
     - 53.8
     - 820.7
     - 0 (0.00)
     - 0 (0.00)
     - ``clock_tap_6/Y`` (35.5 / 52.1)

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
     - 80.7 / 102.1 / 847.8
     - 73.9 / 85.6 / 869.2
     - 69.1 / 75.6 / 865.0
     - 70.9 / 79.2 / 866.2
     - 83.6 / 106.1 / 841.8
     - 83.3 / 105.4 / 846.6
     - 57.2 / 67.1 / 878.2
     - 71.3 / 80.4 / 862.8
   * - Partition and station A
     - station A to partition (``rst``)
     - 39.3 / 202.0 / 794.6
     - 45.2 / 212.3 / 781.0
     - 46.7 / 211.6 / 778.3
     - 41.5 / 200.9 / 792.8
     - 34.6 / 190.6 / 805.0
     - 29.7 / 177.5 / 818.5
     - 71.0 / 248.0 / 733.8
     - 42.3 / 203.6 / 788.5
   * - Station B and partitions
     - station B to partitions (``alloc_base``, ``alloc_prefix``)
     - 31.2 / 181.7 / 409.0
     - 53.3 / 231.1 / 294.2
     - 43.8 / 203.6 / 362.9
     - 32.4 / 181.1 / 411.2
     - 32.5 / 187.9 / 414.8
     - 60.4 / 242.9 / 286.1
     - 51.7 / 223.9 / 360.3
     - 37.6 / 194.7 / 410.2
   * - Stations and allocator
     - stations to allocator
     - 74.0 / 25.9 / 668.6
     - 27.0 / -11.9 / 634.7
     - 1.2 / -32.1 / 759.4
     - 22.0 / 91.2 / 736.9
     - 74.0 / 25.9 / 691.1
     - 27.0 / -11.9 / 723.5
     - 2.9 / -17.9 / 856.2
     - 22.9 / 81.9 / 746.9
   * - Stations and allocator
     - allocator to stations
     - -17.3 / 142.5 / 455.3
     - -12.4 / 83.6 / 582.7
     - 7.7 / 82.8 / 483.1
     - -23.2 / -30.1 / 283.0
     - -17.3 / 142.5 / 455.3
     - -12.4 / 83.6 / 582.7
     - 7.7 / 82.8 / 483.1
     - -23.2 / -30.1 / 283.0
   * - Scan stitches
     - ``scan_out`` to the next partition's ``scan_in``
     - - / - / -
     - 5092.2 / 5177.2 / 4591.0
     - 5115.4 / 5201.4 / 4546.5
     - 5090.3 / 5176.5 / 4592.7
     - - / - / -
     - 5093.4 / 5178.3 / 4590.0
     - 5114.4 / 5199.7 / 4548.3
     - 5089.7 / 5176.0 / 4592.9
   * - Scan ports
     - ``scan_in`` ports to the row's first partition
     - 23.4 / 116.2 / 6507.7
     - - / - / -
     - - / - / -
     - - / - / -
     - -1.9 / 62.3 / 6519.8
     - - / - / -
     - - / - / -
     - - / - / -
   * - Scan ports
     - row's last partition to ``scan_out`` ports
     - - / - / -
     - - / - / -
     - - / - / -
     - 5073.4 / 5124.2 / 1767.6
     - - / - / -
     - - / - / -
     - - / - / -
     - 5073.0 / 5117.4 / 1779.0
   * - Register bus
     - ``cfg_*`` inputs into each partition
     - 8.4 / 264.6 / 393.2
     - -12.1 / 219.8 / 446.6
     - 64.9 / 333.4 / 144.3
     - 108.3 / 394.7 / 57.7
     - 29.7 / 272.1 / 385.5
     - -16.4 / 219.6 / 532.7
     - 53.8 / 344.5 / 138.6
     - 140.9 / 427.1 / 52.9
   * - Register bus
     - ``cfg_rdata`` and ``cfg_done`` out
     - 82.7 / 103.5 / 827.4
     - 69.8 / 77.1 / 842.7
     - 64.8 / 68.7 / 849.5
     - 66.0 / 71.0 / 848.1
     - 80.3 / 100.2 / 826.0
     - 80.3 / 99.4 / 820.7
     - 50.6 / 53.8 / 877.9
     - 67.3 / 74.0 / 850.1

We found no timed path from partitions to station B. No partition pin drives station B in the top's
RTL, so that direction is looked for but not required.

Hold closure between neighbours
===============================

We generated this section with ``python3 scripts/flat/neighbour_table.py --build build/flat --run
'runs P6 and T11'`` from the flat timing sessions at SS and FF in func and shift on both levels'
final netlists and SPEF of runs P6 and T11, at commits dae42b61ff to bb6f958850, which do not differ
in scripts/flat, constraints or rtl. All slacks are in ps, with the 10 ps hold and 35 ps setup
uncertainty and 5% OCV of the sign-off constraints. The scan classes come from the shift sessions
and every other class from the func sessions.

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
     - 71.3
     - 855.4
     - 0 (0.00)
     - 0 (0.00)
     - ``clock_tap_0/Y`` (32.9 / 49.3)
   * - Partition and station A
     - station A to partition (``rst``)
     - 26.1
     - 176.6
     - 755.3
     - 0 (0.00)
     - 24 (1.75)
     - ``clock_tap_1/Y`` (33.0 / 49.4)
   * - Station B and partitions
     - station B to partitions (``alloc_base``, ``alloc_prefix``)
     - 34.4
     - 187.9
     - 477.3
     - 0 (0.00)
     - 20528 (1496.49)
     - ``clock_column_0/Y`` (30.7 / 46.0)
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
     - 22.5
     - 46.3
     - 564.5
     - 16 (1.63)
     - 0 (0.00)
     - ``clock_trunk_1/Y`` (10.7 / 20.3)
   * - Stations and allocator
     - allocator to stations
     - 5.1
     - 81.4
     - 414.7
     - 396 (40.42)
     - 0 (0.00)
     - ``clock_trunk_1/Y`` (10.7 / 20.3)
   * - Scan stitches
     - ``scan_out`` to the next partition's ``scan_in``
     - 5074.6
     - 5157.9
     - 4593.8
     - 0 (0.00)
     - 96 (7.00)
     - ``clock_centre/Y`` (20.9 / 32.9)
   * - Scan ports
     - ``scan_in`` ports to the row's first partition
     - 52.4
     - 154.0
     - 6502.2
     - 6 (0.61)
     - 32 (2.33)
     - none, a port is one end
   * - Scan ports
     - row's last partition to ``scan_out`` ports
     - 5090.1
     - 5146.8
     - 1726.3
     - 0 (0.00)
     - 0 (0.00)
     - none, a port is one end
   * - Register bus
     - ``cfg_*`` inputs into each partition
     - -7.4
     - 195.6
     - 103.9
     - 22 (2.25)
     - 1440 (104.98)
     - ``clock_trunk_0/Y`` (6.6 / 20.3)
   * - Register bus
     - ``cfg_rdata`` and ``cfg_done`` out
     - 65.2
     - 68.4
     - 836.6
     - 0 (0.00)
     - 0 (0.00)
     - ``clock_tap_0/Y`` (32.9 / 49.3)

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
     - 65.3 / 71.3 / 884.4
     - 77.7 / 91.8 / 866.0
     - 69.9 / 74.7 / 877.1
     - 72.6 / 82.8 / 874.5
     - 68.6 / 76.9 / 885.3
     - 69.5 / 75.8 / 883.0
     - 74.4 / 96.2 / 855.4
     - 73.1 / 83.0 / 873.0
   * - Partition and station A
     - station A to partition (``rst``)
     - 35.5 / 195.5 / 797.2
     - 26.1 / 176.6 / 817.3
     - 40.2 / 209.7 / 781.1
     - 34.2 / 191.6 / 798.6
     - 39.0 / 203.8 / 787.7
     - 32.8 / 188.5 / 802.9
     - 55.6 / 233.5 / 755.3
     - 37.4 / 200.1 / 791.1
   * - Station B and partitions
     - station B to partitions (``alloc_base``, ``alloc_prefix``)
     - 40.1 / 209.4 / 511.0
     - 39.6 / 200.7 / 510.6
     - 52.8 / 237.0 / 479.9
     - 38.6 / 198.3 / 521.0
     - 34.4 / 187.9 / 509.5
     - 47.0 / 215.2 / 507.7
     - 57.5 / 258.5 / 477.3
     - 46.3 / 216.1 / 521.5
   * - Stations and allocator
     - stations to allocator
     - 91.8 / 101.5 / 564.5
     - 63.2 / 84.0 / 731.8
     - 22.5 / 48.4 / 777.6
     - 25.6 / 46.3 / 671.6
     - 91.8 / 101.5 / 656.6
     - 69.1 / 106.3 / 733.8
     - 22.5 / 48.4 / 811.7
     - 25.6 / 46.3 / 671.6
   * - Stations and allocator
     - allocator to stations
     - 6.0 / 126.2 / 414.7
     - 5.1 / 94.0 / 469.5
     - 13.9 / 95.6 / 523.6
     - 25.9 / 81.4 / 446.3
     - 6.0 / 126.2 / 414.7
     - 5.1 / 94.0 / 469.5
     - 9.5 / 95.6 / 523.6
     - 25.9 / 81.4 / 446.3
   * - Scan stitches
     - ``scan_out`` to the next partition's ``scan_in``
     - - / - / -
     - 5080.6 / 5166.3 / 4603.1
     - 5074.6 / 5157.9 / 4593.8
     - 5081.3 / 5168.5 / 4600.9
     - - / - / -
     - 5082.1 / 5168.2 / 4602.2
     - 5075.0 / 5158.9 / 4594.2
     - 5079.9 / 5167.2 / 4603.4
   * - Scan ports
     - ``scan_in`` ports to the row's first partition
     - 56.1 / 161.2 / 6502.2
     - - / - / -
     - - / - / -
     - - / - / -
     - 52.4 / 154.0 / 6512.0
     - - / - / -
     - - / - / -
     - - / - / -
   * - Scan ports
     - row's last partition to ``scan_out`` ports
     - - / - / -
     - - / - / -
     - - / - / -
     - 5093.1 / 5150.8 / 1741.7
     - - / - / -
     - - / - / -
     - - / - / -
     - 5090.1 / 5146.8 / 1726.3
   * - Register bus
     - ``cfg_*`` inputs into each partition
     - 14.4 / 246.6 / 370.0
     - -7.4 / 206.7 / 483.8
     - 20.3 / 246.1 / 169.5
     - 85.5 / 350.2 / 111.0
     - 19.0 / 251.8 / 353.7
     - -6.3 / 195.6 / 599.8
     - 25.4 / 266.1 / 194.1
     - 125.4 / 411.7 / 103.9
   * - Register bus
     - ``cfg_rdata`` and ``cfg_done`` out
     - 65.2 / 68.4 / 856.4
     - 73.3 / 85.2 / 836.6
     - 71.7 / 76.8 / 854.6
     - 68.4 / 75.4 / 845.4
     - 70.1 / 78.2 / 852.5
     - 67.9 / 73.7 / 852.9
     - 65.8 / 79.6 / 864.0
     - 69.1 / 76.0 / 849.6

We found no timed path from partitions to station B. No partition pin drives station B in the top's
RTL, so that direction is looked for but not required.

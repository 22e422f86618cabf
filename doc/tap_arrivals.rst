Chimbote-A2A tap arrivals
=========================

Run T8 made this table from the routed top, with parasitics extracted by OpenRCX from its routing.

.. list-table::
   :header-rows: 1

   * - Tap buffer
     - Partition
     - Arrival at SS (ps)
     - Arrival at FF (ps)
     - SS arrival less the SS mean (ps)
   * - ``clock_tap_0``
     - u_partition_0
     - 216.6
     - 136.6
     - -8.5
   * - ``clock_tap_1``
     - u_partition_1
     - 220.7
     - 140.0
     - -4.4
   * - ``clock_tap_2``
     - u_partition_2
     - 233.8
     - 150.7
     - +8.7
   * - ``clock_tap_3``
     - u_partition_3
     - 233.1
     - 151.0
     - +8.0
   * - ``clock_tap_4``
     - u_partition_4
     - 214.9
     - 134.9
     - -10.3
   * - ``clock_tap_5``
     - u_partition_5
     - 218.8
     - 138.3
     - -6.3
   * - ``clock_tap_6``
     - u_partition_6
     - 231.7
     - 148.3
     - +6.5
   * - ``clock_tap_7``
     - u_partition_7
     - 231.5
     - 149.4
     - +6.3

At SS the taps arrive at 225.1 ps on average and lie within 18.9 ps of each other.
At FF the taps arrive at 143.6 ps on average and lie within 16.1 ps of each other.

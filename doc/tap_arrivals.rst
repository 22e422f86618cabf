Chimbote-A2A tap arrivals
=========================

Run T7 made this table from the top's clock tree stage, with wire parasitics estimated from placement and the partition insertion taken from the partition's slow view.

.. list-table::
   :header-rows: 1

   * - Tap buffer
     - Partition
     - Arrival at SS (ps)
     - Arrival at FF (ps)
     - SS arrival less the SS mean (ps)
   * - ``clock_tap_0``
     - u_partition_0
     - 342.4
     - 249.2
     - +0.7
   * - ``clock_tap_1``
     - u_partition_1
     - 343.0
     - 249.7
     - +1.3
   * - ``clock_tap_2``
     - u_partition_2
     - 343.2
     - 249.9
     - +1.5
   * - ``clock_tap_3``
     - u_partition_3
     - 342.1
     - 248.9
     - +0.5
   * - ``clock_tap_4``
     - u_partition_4
     - 340.5
     - 247.4
     - -1.2
   * - ``clock_tap_5``
     - u_partition_5
     - 341.1
     - 247.9
     - -0.6
   * - ``clock_tap_6``
     - u_partition_6
     - 340.8
     - 247.6
     - -0.9
   * - ``clock_tap_7``
     - u_partition_7
     - 340.2
     - 247.1
     - -1.4

At SS the taps arrive at 341.6 ps on average and lie within 2.9 ps of each other.
At FF the taps arrive at 248.5 ps on average and lie within 2.8 ps of each other.

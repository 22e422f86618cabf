Chimbote-A2A tap arrivals
=========================

Run T6 made this table from the top's clock tree stage, with wire parasitics estimated from placement and the partition insertion taken from the partition's slow view.

.. list-table::
   :header-rows: 1

   * - Tap buffer
     - Partition
     - Arrival at SS (ps)
     - Arrival at FF (ps)
     - SS arrival less the SS mean (ps)
   * - ``clock_tap_0``
     - u_partition_0
     - 342.7
     - 249.5
     - +0.9
   * - ``clock_tap_1``
     - u_partition_1
     - 343.3
     - 250.1
     - +1.5
   * - ``clock_tap_2``
     - u_partition_2
     - 342.6
     - 249.5
     - +0.8
   * - ``clock_tap_3``
     - u_partition_3
     - 342.1
     - 249.0
     - +0.4
   * - ``clock_tap_4``
     - u_partition_4
     - 340.8
     - 247.7
     - -1.0
   * - ``clock_tap_5``
     - u_partition_5
     - 341.4
     - 248.2
     - -0.4
   * - ``clock_tap_6``
     - u_partition_6
     - 341.0
     - 247.9
     - -0.8
   * - ``clock_tap_7``
     - u_partition_7
     - 340.3
     - 247.2
     - -1.5

At SS the taps arrive at 341.8 ps on average and lie within 3.0 ps of each other.
At FF the taps arrive at 248.7 ps on average and lie within 2.8 ps of each other.

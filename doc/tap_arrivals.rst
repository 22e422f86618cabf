Chimbote-A2A tap arrivals
=========================

Run T9 made this table from the routed top, with parasitics extracted by OpenRCX from its routing.

.. list-table::
   :header-rows: 1

   * - Tap buffer
     - Partition
     - Arrival at SS (ps)
     - Arrival at FF (ps)
     - SS arrival less the SS mean (ps)
   * - ``clock_tap_0``
     - u_partition_0
     - 369.8
     - 279.5
     - +0.4
   * - ``clock_tap_1``
     - u_partition_1
     - 370.5
     - 279.8
     - +1.2
   * - ``clock_tap_2``
     - u_partition_2
     - 372.5
     - 280.4
     - +3.1
   * - ``clock_tap_3``
     - u_partition_3
     - 369.3
     - 278.4
     - -0.1
   * - ``clock_tap_4``
     - u_partition_4
     - 368.1
     - 277.9
     - -1.2
   * - ``clock_tap_5``
     - u_partition_5
     - 368.0
     - 277.4
     - -1.4
   * - ``clock_tap_6``
     - u_partition_6
     - 369.1
     - 277.4
     - -0.3
   * - ``clock_tap_7``
     - u_partition_7
     - 367.6
     - 276.8
     - -1.7

At SS the taps arrive at 369.4 ps on average and lie within 4.9 ps of each other.
At FF the taps arrive at 278.5 ps on average and lie within 3.6 ps of each other.

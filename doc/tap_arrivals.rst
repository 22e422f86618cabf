Chimbote-A2A tap arrivals
=========================

Run T20 made this table from the routed top, with parasitics extracted by OpenRCX from its routing. Arrivals are taken midway between the early and late rise at each partition's clock pin, without OCV.

.. list-table::
   :header-rows: 1

   * - Tap buffer
     - Partition
     - Arrival at SS (ps)
     - Arrival at TT (ps)
     - Arrival at FF (ps)
     - SS arrival less its mean (ps)
   * - ``clock_tap_0``
     - u_partition_0
     - 345.2
     - 281.0
     - 248.9
     - +1.5
   * - ``clock_tap_1``
     - u_partition_1
     - 347.1
     - 281.7
     - 248.9
     - +3.4
   * - ``clock_tap_2_delay_1``
     - u_partition_2
     - 346.9
     - 280.0
     - 246.3
     - +3.2
   * - ``clock_tap_3_delay_1``
     - u_partition_3
     - 342.2
     - 276.2
     - 242.9
     - -1.5
   * - ``clock_tap_4``
     - u_partition_4
     - 339.7
     - 275.8
     - 243.7
     - -3.9
   * - ``clock_tap_5``
     - u_partition_5
     - 342.8
     - 277.8
     - 245.1
     - -0.9
   * - ``clock_tap_6_delay_1``
     - u_partition_6
     - 344.9
     - 278.2
     - 244.5
     - +1.3
   * - ``clock_tap_7_delay_1``
     - u_partition_7
     - 340.6
     - 274.5
     - 241.4
     - -3.1

At SS the taps arrive at 343.7 ps on average and lie within 7.3 ps of each other.
At TT the taps arrive at 278.1 ps on average and lie within 7.2 ps of each other.
At FF the taps arrive at 245.2 ps on average and lie within 7.5 ps of each other.

Chimbote-A2A tap arrivals
=========================

Run T18 made this table from the routed top, with parasitics extracted by OpenRCX from its routing. Arrivals are taken midway between the early and late rise at each partition's clock pin, without OCV.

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
     - 339.2
     - 275.9
     - 243.7
     - +5.1
   * - ``clock_tap_1``
     - u_partition_1
     - 345.2
     - 281.2
     - 248.8
     - +11.2
   * - ``clock_tap_2``
     - u_partition_2
     - 326.9
     - 264.0
     - 232.2
     - -7.2
   * - ``clock_tap_3``
     - u_partition_3
     - 328.9
     - 266.7
     - 235.2
     - -5.1
   * - ``clock_tap_4``
     - u_partition_4
     - 337.7
     - 274.4
     - 242.3
     - +3.7
   * - ``clock_tap_5``
     - u_partition_5
     - 341.8
     - 278.1
     - 245.7
     - +7.8
   * - ``clock_tap_6``
     - u_partition_6
     - 325.2
     - 262.4
     - 230.6
     - -8.8
   * - ``clock_tap_7``
     - u_partition_7
     - 327.3
     - 265.0
     - 233.5
     - -6.7

At SS the taps arrive at 334.0 ps on average and lie within 20.0 ps of each other.
At TT the taps arrive at 270.9 ps on average and lie within 18.7 ps of each other.
At FF the taps arrive at 239.0 ps on average and lie within 18.2 ps of each other.

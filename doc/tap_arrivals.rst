Chimbote-A2A tap arrivals
=========================

Run T21 made this table from the routed top, with parasitics extracted by OpenRCX from its routing. Arrivals are taken midway between the early and late rise at each partition's clock pin, without OCV.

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
     - 328.2
     - 271.3
     - 243.4
     - +1.5
   * - ``clock_tap_1``
     - u_partition_1
     - 330.1
     - 272.0
     - 243.4
     - +3.4
   * - ``clock_tap_2_delay_1``
     - u_partition_2
     - 330.0
     - 270.3
     - 240.8
     - +3.2
   * - ``clock_tap_3_delay_1``
     - u_partition_3
     - 325.3
     - 266.5
     - 237.4
     - -1.5
   * - ``clock_tap_4``
     - u_partition_4
     - 322.8
     - 266.1
     - 238.1
     - -3.9
   * - ``clock_tap_5``
     - u_partition_5
     - 325.9
     - 268.1
     - 239.6
     - -0.9
   * - ``clock_tap_6_delay_1``
     - u_partition_6
     - 328.0
     - 268.5
     - 239.0
     - +1.3
   * - ``clock_tap_7_delay_1``
     - u_partition_7
     - 323.6
     - 264.9
     - 235.8
     - -3.1

At SS the taps arrive at 326.7 ps on average and lie within 7.3 ps of each other.
At TT the taps arrive at 268.5 ps on average and lie within 7.2 ps of each other.
At FF the taps arrive at 239.7 ps on average and lie within 7.5 ps of each other.

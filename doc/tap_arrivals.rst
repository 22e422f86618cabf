Chimbote-A2A tap arrivals
=========================

Run T11 made this table from the routed top, with parasitics extracted by OpenRCX from its routing. Arrivals are taken midway between the early and late rise at each partition's clock pin, without OCV.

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
     - 335.0
     - 271.7
     - 239.7
     - +0.0
   * - ``clock_tap_1``
     - u_partition_1
     - 336.2
     - 272.5
     - 240.3
     - +1.1
   * - ``clock_tap_2``
     - u_partition_2
     - 337.2
     - 273.0
     - 240.6
     - +2.2
   * - ``clock_tap_3``
     - u_partition_3
     - 336.6
     - 273.1
     - 241.0
     - +1.5
   * - ``clock_tap_4``
     - u_partition_4
     - 333.4
     - 270.1
     - 238.0
     - -1.7
   * - ``clock_tap_5``
     - u_partition_5
     - 333.1
     - 269.7
     - 237.5
     - -1.9
   * - ``clock_tap_6``
     - u_partition_6
     - 333.8
     - 269.9
     - 237.5
     - -1.2
   * - ``clock_tap_7``
     - u_partition_7
     - 335.0
     - 271.5
     - 239.4
     - -0.1

At SS the taps arrive at 335.0 ps on average and lie within 4.1 ps of each other.
At TT the taps arrive at 271.4 ps on average and lie within 3.5 ps of each other.
At FF the taps arrive at 239.3 ps on average and lie within 3.5 ps of each other.

Chimbote-A2A tap arrivals
=========================

Run T14 made this table from the routed top, with parasitics extracted by OpenRCX from its routing. Arrivals are taken midway between the early and late rise at each partition's clock pin, without OCV.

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
     - 336.4
     - 273.4
     - 241.6
     - -7.0
   * - ``clock_tap_1``
     - u_partition_1
     - 345.3
     - 281.2
     - 249.0
     - +1.8
   * - ``clock_tap_2``
     - u_partition_2
     - 347.6
     - 283.2
     - 250.8
     - +4.2
   * - ``clock_tap_3``
     - u_partition_3
     - 349.2
     - 285.2
     - 252.9
     - +5.7
   * - ``clock_tap_4``
     - u_partition_4
     - 335.0
     - 271.9
     - 240.1
     - -8.5
   * - ``clock_tap_5``
     - u_partition_5
     - 341.1
     - 277.4
     - 245.2
     - -2.4
   * - ``clock_tap_6``
     - u_partition_6
     - 345.5
     - 281.2
     - 248.8
     - +2.0
   * - ``clock_tap_7``
     - u_partition_7
     - 347.5
     - 283.5
     - 251.2
     - +4.0

At SS the taps arrive at 343.4 ps on average and lie within 14.2 ps of each other.
At TT the taps arrive at 279.6 ps on average and lie within 13.3 ps of each other.
At FF the taps arrive at 247.5 ps on average and lie within 12.8 ps of each other.

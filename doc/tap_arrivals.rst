Chimbote-A2A tap arrivals
=========================

Run T12 made this table from the routed top, with parasitics extracted by OpenRCX from its routing. Arrivals are taken midway between the early and late rise at each partition's clock pin, without OCV.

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
     - 337.9
     - 274.4
     - 242.1
     - +0.3
   * - ``clock_tap_1``
     - u_partition_1
     - 339.0
     - 275.1
     - 242.8
     - +1.4
   * - ``clock_tap_2``
     - u_partition_2
     - 339.5
     - 275.1
     - 242.6
     - +1.9
   * - ``clock_tap_3``
     - u_partition_3
     - 338.9
     - 275.3
     - 243.1
     - +1.3
   * - ``clock_tap_4``
     - u_partition_4
     - 336.2
     - 272.7
     - 240.5
     - -1.4
   * - ``clock_tap_5``
     - u_partition_5
     - 336.0
     - 272.3
     - 240.0
     - -1.7
   * - ``clock_tap_6``
     - u_partition_6
     - 336.1
     - 272.0
     - 239.5
     - -1.5
   * - ``clock_tap_7``
     - u_partition_7
     - 337.3
     - 273.7
     - 241.5
     - -0.3

At SS the taps arrive at 337.6 ps on average and lie within 3.5 ps of each other.
At TT the taps arrive at 273.8 ps on average and lie within 3.3 ps of each other.
At FF the taps arrive at 241.5 ps on average and lie within 3.6 ps of each other.

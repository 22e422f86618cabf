Chimbote-A2A tap arrivals
=========================

Run T10 made this table from the routed top, with parasitics extracted by OpenRCX from its routing. Arrivals are taken midway between the early and late rise at each partition's clock pin, without OCV.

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
     - 366.9
     - 306.8
     - 277.0
     - +0.0
   * - ``clock_tap_1``
     - u_partition_1
     - 368.1
     - 307.6
     - 277.7
     - +1.1
   * - ``clock_tap_2``
     - u_partition_2
     - 369.1
     - 308.1
     - 278.0
     - +2.2
   * - ``clock_tap_3``
     - u_partition_3
     - 368.5
     - 308.2
     - 278.4
     - +1.5
   * - ``clock_tap_4``
     - u_partition_4
     - 365.3
     - 305.2
     - 275.4
     - -1.7
   * - ``clock_tap_5``
     - u_partition_5
     - 365.0
     - 304.8
     - 274.9
     - -1.9
   * - ``clock_tap_6``
     - u_partition_6
     - 365.7
     - 305.0
     - 274.9
     - -1.2
   * - ``clock_tap_7``
     - u_partition_7
     - 366.9
     - 306.6
     - 276.8
     - -0.1

At SS the taps arrive at 366.9 ps on average and lie within 4.1 ps of each other.
At TT the taps arrive at 306.5 ps on average and lie within 3.5 ps of each other.
At FF the taps arrive at 276.6 ps on average and lie within 3.5 ps of each other.

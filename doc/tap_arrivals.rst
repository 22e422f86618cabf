Chimbote-A2A tap arrivals
=========================

Run T5 made this table from the routed top, with parasitics extracted by OpenRCX from its routing.

.. list-table::
   :header-rows: 1

   * - Tap buffer
     - Partition
     - Arrival at SS (ps)
     - Arrival at FF (ps)
     - SS arrival less the SS mean (ps)
   * - ``clock_tap_0``
     - u_partition_0
     - 383.9
     - 288.9
     - +15.4
   * - ``clock_tap_1``
     - u_partition_1
     - 385.7
     - 290.2
     - +17.2
   * - ``clock_tap_2``
     - u_partition_2
     - 353.6
     - 260.5
     - -14.9
   * - ``clock_tap_3``
     - u_partition_3
     - 351.5
     - 258.4
     - -17.0
   * - ``clock_tap_4``
     - u_partition_4
     - 383.4
     - 288.5
     - +14.9
   * - ``clock_tap_5``
     - u_partition_5
     - 384.3
     - 288.9
     - +15.8
   * - ``clock_tap_6``
     - u_partition_6
     - 353.6
     - 260.3
     - -14.9
   * - ``clock_tap_7``
     - u_partition_7
     - 352.0
     - 259.0
     - -16.5

At SS the taps arrive at 368.5 ps on average and lie within 34.2 ps of each other.
At FF the taps arrive at 274.3 ps on average and lie within 31.8 ps of each other.

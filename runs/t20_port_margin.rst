T20: the port-path trim with the view's missing derate
======================================================

Run T20 takes run T19's top, on run P11's partition, through its seventh ECO round
again with the flow of commit 2ded03c. Every earlier stage is run T19's, since no input
of those stages changed. The aim is run T19's one flat miss, setup at SS from
``tx4_ready`` into a clock gate enable of partition 4.

Cause
-----

The top's sign-off and the seventh round time the ``txP_ready`` paths against the
partition's Liberty view. The view leaves out the OCV derate on the partition's
internal paths, so flat timing reads each of these paths about 6 ps worse than the
top does. On run T19 the eight paths read:

.. list-table::
   :header-rows: 1

   * - Input
     - Top sign-off at SS (ps)
     - Flat at SS (ps)
   * - ``tx4_ready``
     - +5.5
     - -0.7
   * - ``tx5_ready``
     - +8.0
     - +1.9
   * - ``tx0_ready``
     - +10.7
     - +4.6
   * - ``tx7_ready``
     - +11.3
     - +4.9
   * - ``tx1_ready``
     - +12.7
     - +6.8
   * - ``tx3_ready``
     - +13.1
     - +6.7
   * - ``tx6_ready``
     - +14.3
     - +7.9
   * - ``tx2_ready``
     - +16.4
     - +10.0

The gap lies between 5.9 and 6.4 ps on every port. The seventh round's setup target of
5 ps therefore left ``tx4_ready`` just inside the top's budget and just outside flat
timing. Each flat path ends at the enable of the partition's egress clock gate, through
the top's input buffer, a hold buffer of the top, and the partition's input hold buffer
and logic.

Fix
---

The seventh round's setup target is 12 ps, the 5 ps it had plus the largest gap seen,
with the hold target at FF unchanged at 8 ps. The round trimmed four inputs::

   endpoint                                setup     hold    setup     hold  swaps
   u_partition_4/tx_ready                    5.5     21.0     12.0     18.9  input1335 BUFx2_ASAP7_75t_L > BUFx3_ASAP7_75t_SL; hold_endpoint_67225641 BUFx2_ASAP7_75t_SL > BUFx3_ASAP7_75t_SL
   u_partition_5/tx_ready                    8.0     19.6     13.6     17.9  input1336 BUFx2_ASAP7_75t_L > BUFx3_ASAP7_75t_SL
   u_partition_0/tx_ready                   10.7     15.2     15.9     13.7  input1331 BUFx2_ASAP7_75t_L > BUFx3_ASAP7_75t_SL
   u_partition_7/tx_ready                   11.3     21.7     12.5     21.1  hold_endpoint_60725576 BUFx2_ASAP7_75t_SL > BUFx3_ASAP7_75t_SL

Eleven nets lost their wires and were routed again in the round's first attempt, and
the tree repair found no open tree net. The round took 10 minutes and the final stage,
GDS and tap table 6 more.

Sign-off and own checks
-----------------------

The top's whole sign-off run (10 jobs, 37 minutes) says::

   SIGNOFF PASS chimbote_a2a: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

with setup +2.1 ps at SS and hold +6.7 ps at FF, the ``txP_ready`` port paths at
+12.0 ps at SS and +13.7 ps at FF, port skew 12.7 ps, static drop 1.57% on VDD, and
26 of 30 mutants and 18 of 20 control mutants caught, as in run T19.

Flat timing on both levels' netlists and SPEF passes::

   corner mode   setup WNS   setup TNS   fail  hold WNS   hold TNS   fail
   SS     func         2.1         0.0      0      13.6        0.0      0
   SS     shift      838.1         0.0      0      13.6        0.0      0
   FF     func           -           -      -       6.1        0.0      0
   FF     shift          -           -      -       6.1        0.0      0
     SS func setup       6.0  tx4_ready -> u_partition_4/_67780_/ENA
   FLAT TIMING PASS

The flat clock is run T19's, since the round touched no clock net::

   CLOCK TARGETS FAIL: insertion 636.7 ps (<= 595), skew 67.4 ps (<= 100), taps 7.9 ps (<= 20)

.. list-table::
   :header-rows: 1

   * - Check
     - Run T19
     - Run T20
   * - top sign-off
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 28 passed
   * - top port paths, SS setup and FF hold
     - +5.5 ps and +15.2 ps
     - +12.0 ps and +13.7 ps
   * - flat setup at SS
     - -0.7 ps (``tx4_ready``, 1 endpoint)
     - +2.1 ps, ``txP_ready`` paths +6.0 ps
   * - flat hold at SS and FF
     - +13.6 ps and +6.1 ps
     - +13.6 ps and +6.1 ps
   * - flat insertion, skew, taps
     - 636.7, 67.4, 7.9 ps
     - 636.7, 67.4, 7.9 ps
   * - SLVT share of the top
     - 20.67%
     - 20.68%

What failed or went unchecked
-----------------------------

* The flat clock's insertion is 636.7 ps against 595 ps and stands in
  ``signoff/pending``. This run did not touch the clock.
* The 12 ps target rests on the gaps of run T19's eight paths. A path whose gap is
  larger would not be caught by the round, only by flat timing.

Runs
====

Every run that decided something, newest last. Figures are at the slow corner with 5% OCV
and the SRAMs' typical-only Liberty derated by 10%, so timing through the SRAMs is an
estimate. Placement timing uses ideal clocks and placement wire estimates. Overflow at
placement is the placer's routability estimate, not a global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1
     - dispatch_partition
     - 74f9ff2
     - global placement
     - +120.7
     - 0
     - +8.7 (ideal clocks)
     - 3.0% of tiles (estimate)
     - not routed
     - 6,537 with macros (38,262 instances)
     - p1_first_partition.rst
   * - T1
     - chimbote_a2a
     - f9eb7c1
     - global placement and global route
     - +115.5
     - 0
     - +38.9 (ideal clocks)
     - none
     - not routed
     - 117,276 with partitions and macros
     - t1_first_top.rst
   * - P2
     - dispatch_partition
     - f9eb7c1
     - clock tree and global route
     - +15.1 (global route)
     - 0
     - +8.0 at SS and FF (global route)
     - none
     - not routed
     - 6,847 with macros
     - p2_partition_clock.rst
   * - P3
     - dispatch_partition
     - f9eb7c1
     - detailed route, GDS, sign-off run
     - met (sign-off, extracted)
     - 0
     - met at SS and FF (sign-off, extracted)
     - none
     - 0
     - 6,847 with macros
     - p3_partition_routing.rst
   * - T2
     - chimbote_a2a
     - f9eb7c1
     - scan, H-tree, hold
     - -32.5
     - -102.6
     - +3.5 SS, +0.1 FF
     - not routed
     - not routed
     - about 5,080 without partitions and macros
     - t2_scan_and_clock_tree.rst
   * - T3
     - chimbote_a2a
     - f9eb7c1
     - global route; detailed route stopped (DRT-0073)
     - -44.3 after repair
     - not recorded
     - -57.9 at FF, not repaired
     - none
     - not reached
     - not recorded
     - t3_top_routing.rst
   * - P4
     - dispatch_partition
     - f9eb7c1
     - detailed route, GDS, sign-off run
     - +12.9 (sign-off, extracted)
     - 0
     - -2.7 at FF on 2 endpoints (sign-off, extracted)
     - none
     - 0
     - 6,764 with macros
     - p4_partition_frozen_outline.rst
   * - T4
     - chimbote_a2a
     - f9eb7c1
     - detailed route, stopped at 257 markers once T5 had routed
     - -31.3 after repair (global route)
     - -65.1 (global route)
     - -20.3 at SS, -15.8 at FF (global route)
     - none
     - 257 after 15 passes
     - not recorded
     - t4_top_routed.rst
   * - T5
     - chimbote_a2a
     - f9eb7c1
     - detailed route, GDS, sign-off run
     - -88.6 (final stage, extracted)
     - -1,170.1 (final stage)
     - -31.3 at SS, -34.1 at FF (final stage)
     - none
     - 0
     - 5,170 without partitions, macros and taps
     - t5_far_group_heads.rst
   * - T5E
     - chimbote_a2a
     - f9eb7c1
     - ECO on the routed database of T5, not taken further
     - -134.1 (ECO stage, extracted)
     - -696.2 (ECO stage)
     - -15.5 at SS, -31.5 at FF (ECO stage)
     - none
     - 0 after 12 passes of the ECO's route
     - not recorded
     - t5e_routed_eco.rst
   * - P5
     - dispatch_partition
     - f9eb7c1
     - detailed route, ECO, GDS, sign-off run (SIGNOFF PASS)
     - +24.7 (sign-off, extracted)
     - 0
     - +7.1 at FF (sign-off, extracted)
     - none
     - 0
     - 5,299 without macros
     - p5_partition_straps_eco.rst
   * - T6
     - chimbote_a2a
     - f9eb7c1
     - clock routing, global route, detailed route stopped
     - +30.5 after repair (global route)
     - 0 (global route)
     - -19.2 at SS, -38.6 at FF (global route)
     - none
     - 234 after 16 passes, stopped
     - not recorded
     - t6_routed_tree_grid.rst
   * - T7
     - chimbote_a2a
     - 4e68707
     - global route, detailed route stopped
     - +26.4 after repair (global route)
     - 0 (global route)
     - -0.7 at SS, -28.8 at FF (global route)
     - none
     - 3,108 after 15 passes, stopped
     - not recorded
     - t7_centre_and_endpoint_hold.rst
   * - P6
     - dispatch_partition
     - f9eb7c1
     - run P5's route, ECO with the skew trim, GDS, sign-off run (SIGNOFF PASS)
     - +24.8 (sign-off, extracted)
     - 0
     - +0.6 at FF (sign-off, extracted)
     - none
     - 0
     - 5,299 without macros
     - p6_partition_skew_trim.rst
   * - T8
     - chimbote_a2a
     - f9eb7c1
     - global route, detailed route, final stage and sign-off run without the ECO
     - -115.2 (sign-off, extracted)
     - 5,181 (sign-off)
     - -100.2 at SS, -47.3 at FF (sign-off)
     - none
     - 0 after 17 passes; 11 tree nets open
     - not recorded
     - t8_pin_access_global_route.rst
   * - T9
     - chimbote_a2a
     - f9eb7c1
     - placement on the final partition views, global route, detailed route, ECO with
       the tree repair, final stage, GDS and sign-off run
     - -44.3 (sign-off, extracted)
     - -275.3 (sign-off)
     - -24.4 at SS, -44.0 at FF (sign-off)
     - none
     - 0 after 17 passes, ECO route 0 after 8; no net open
     - 5,375 (sign-off)
     - t9_eco_and_tree_repair.rst
   * - T10
     - chimbote_a2a
     - f9eb7c1
     - two more ECO rounds on run T9's routed top, with the groups balanced on the
       extracted wires, final stage, GDS and sign-off run
     - -7.0 (sign-off, extracted)
     - -19.8 (sign-off)
     - met at SS, TT and FF (sign-off)
     - none
     - ECO routes 0 after 7 and 5 passes; no net open
     - 5,412 (sign-off)
     - t10_eco_rounds.rst
   * - T11
     - chimbote_a2a
     - f9eb7c1
     - trunk repeater and a fourth ECO round on run T10's third round, final stage, GDS,
       hand-off and sign-off run
     - +2.1 (sign-off, extracted)
     - 0 (sign-off)
     - met at SS, TT and FF (sign-off)
     - none
     - trunk route 0 after 3 passes, ECO route 0 after 4; no net open
     - 5,416 (sign-off)
     - t11_trunk_repeater.rst
   * - T12
     - chimbote_a2a
     - 6dcdb70
     - fifth ECO round with slew splits and partition-pin hold margin, tree stage, sixth
       round, final stage, GDS, hand-off, sign-off and release runs
     - +12.3 (sign-off, extracted)
     - 0 (sign-off)
     - met at SS, TT and FF (sign-off)
     - none
     - fifth round 0 after a second route (DRT-1231 on the first), tree stage 0, sixth
       round 0; no net open
     - 5,424 (sign-off)
     - t12_view_derate_and_slew.rst
   * - T13
     - both levels
     - 205a9b9
     - clean rebuild by ``make signoff`` from commit af0ffff: both levels to GDS, hand-off,
       sign-off and own checks
     - partition +24.8; top -14.6 on the ``tx*_ready`` inputs (sign-off), +5.9 by the
       flow's last round
     - partition 0; top -54.0 over 8 endpoints (sign-off)
     - partition +0.6 at FF; top +5.5 at FF (sign-off)
     - top global route 0 on every layer
     - 0 at both levels (sign-off)
     - partition 5,299; top 5,427 (sign-off)
     - t13_one_piece_top.rst
   * - T14
     - chimbote_a2a
     - f3a8254
     - seventh ECO round on run T13's routed top (port-path trim), final stage, hand-off,
       sign-off and own checks
     - +6.9 (sign-off)
     - 0 (sign-off)
     - +5.5 at FF (sign-off)
     - run T13's
     - 0 (sign-off)
     - 5,428 (sign-off)
     - t14_port_trim.rst
   * - T15
     - chimbote_a2a
     - 2c1d7eb, tree rule kept at global route
     - first ECO round on run T14's clock routing stage, stopped in its route (DRT-0206)
     - -223.0 (before the round's repair)
     - -27,184.4 (before the round's repair)
     - -56.8 at SS, -22.8 at FF (before the round's repair)
     - 0
     - 0 (detailed route)
     - not reached
     - t15_tree_rule.rst
   * - T16
     - both levels
     - bb84909
     - ``make signoff`` from a fresh clone, stopped during the top's sign-off run; every
       database up to the top's final stage the same as run T14's, partition ``SIGNOFF PASS``
     - as run T14
     - as run T14
     - as run T14
     - 0
     - as run T14
     - as run T14
     - t16_rebuild.rst
   * - P7
     - dispatch_partition
     - 4c350ba
     - from synthesis with the mended RTL, GDS, sign-off run (``SIGNOFF FAIL``, clocks:
       port skew 60.5 ps, clock-pin slew 78.8 ps at TT)
     - +19.6 (sign-off, extracted)
     - 0
     - +4.8 at FF (sign-off, extracted)
     - none
     - 0
     - 5,415 without macros
     - p7_mended_partition.rst
   * - P8
     - dispatch_partition
     - 4987b3c
     - run P7's placement, tree with leaves below the delay buffer, stopped in its ECO
     - +18.4 (before the ECO)
     - 0
     - -2.7 at FF (before the ECO)
     - none
     - 0 (detailed route)
     - not reached
     - p7_mended_partition.rst
   * - P9
     - dispatch_partition
     - 86fec40
     - run P7's placement, tree with copies of the delay buffer, stopped in its ECO
     - +21.3 (before the ECO)
     - 0
     - -1.0 at FF (before the ECO)
     - none
     - 0 (detailed route)
     - not reached
     - p7_mended_partition.rst
   * - P10
     - dispatch_partition
     - acba82f
     - run P7's placement, tree with the delay buffers outside the leaves, GDS, sign-off
       run (``SIGNOFF PASS``)
     - +20.1 (sign-off, extracted)
     - 0
     - +3.4 at FF (sign-off, extracted)
     - none
     - 0
     - 5,401 without macros
     - p7_mended_partition.rst
   * - T17
     - chimbote_a2a
     - 4c350ba
     - on run P7's partition, stopped in its detailed route
     - -6.5 (route repair, estimated)
     - -39.9 (route repair, estimated)
     - -11.0 at FF (route repair, estimated)
     - 0
     - not reached
     - not reached
     - p7_mended_partition.rst
   * - T18
     - chimbote_a2a
     - acba82f
     - on run P10's partition, all seven ECO rounds, final stage, hand-off, sign-off
       (``SIGNOFF FAIL`` on slack) and own checks
     - -7.4 (sign-off, ``tx4_ready``)
     - -12.1 (sign-off)
     - -16.7 at FF (sign-off, ``tx1_ready``)
     - 0
     - 0 (sign-off)
     - 5,423 (sign-off)
     - t18_mended_top.rst
   * - P11
     - dispatch_partition
     - 5eb7a53
     - synthesis of the two-edge split, hold cells and the spine hold budget, GDS,
       sign-off run (``SIGNOFF PASS``)
     - +15.7 (sign-off, extracted)
     - 0
     - +2.2 at FF (sign-off, extracted)
     - none
     - 0
     - 5,257 without macros
     - p11_two_edge_split.rst
   * - T19
     - chimbote_a2a
     - 5eb7a53
     - on run P11's partition with SLVT register branches, the view's input transition
       limit and the tap trim, all seven ECO rounds, final stage, hand-off, sign-off
       (``SIGNOFF PASS``) and own checks
     - +2.1 (final stage); flat -0.7 (``tx4_ready``)
     - 0 (final stage); flat -0.7
     - +6.7 at FF (final stage); flat +6.1 at FF
     - 0
     - 0 (sign-off)
     - 5,468 (hold-buffer script)
     - t19_slvt_top.rst
   * - T20
     - chimbote_a2a
     - 2ded03c
     - run T19's layout to the sixth ECO round, then the port-path trim held to 12 ps at
       SS, final stage, hand-off, sign-off (``SIGNOFF PASS``) and own checks
     - +2.1 (final stage); flat +2.1, ``txP_ready`` into the partitions +6.0
     - 0 (final stage); flat 0
     - +6.7 at FF (final stage); flat +6.1 at FF
     - 0
     - 0 (sign-off)
     - 5,468 (hold-buffer script)
     - t20_port_margin.rst
   * - T21
     - chimbote_a2a
     - 8aa7e94
     - run T20's layout to the fifth ECO round, then the tree stage with an SLVT root gate,
       the sixth and seventh rounds, final stage, hand-off, sign-off (``SIGNOFF PASS``)
       and own checks
     - +2.1 (final stage); flat +2.1, ``txP_ready`` into the partitions +10.3
     - 0 (final stage); flat 0
     - +6.7 at FF (final stage); flat +6.1 at FF
     - 0
     - 0 (sign-off)
     - 5,467 (sign-off)
     - t21_root_gate.rst

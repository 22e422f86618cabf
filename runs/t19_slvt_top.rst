T19: the top of the two-edge split, with SLVT register branches
================================================================

Run T19 builds the top with ``make top-views top-final`` from run P11's signed-off
partition, with the top flow of commit 54b03cf. Three changes aim at run T18's misses.

* Every buffer of a register group below its node of the H-tree is SLVT: the head, the
  delay buffers, the leaf buffer and the local tree. In run T18 these were RVT, whose
  delay grows about twice as much from FF to SS as the partitions' SLVT trees do, and
  the top's registers arrived 38 ps after the partitions' at SS and 38 ps before them at
  FF. The ``txP_ready`` port paths then had no cell choice that met both corners.
* The partition's timing view holds every input pin to the kit's 320 ps transition
  limit. In run T18 the net of ``cfg_wdata[24]`` reached partition 7 at 1,326 ps and
  missed flat setup by 160.3 ps, unseen by the top's repair and sign-off.
* The tree stage trims the taps with copies of the tap buffer on the short tap nets.
  In run T18 the taps spread over 20.0 ps at SS in the routed top and 21.1 ps flat.

Stages
------

The run shared the machine with run P11's second sign-off run and a CI run during its
first hour. The times count from the start.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (minutes)
     - Figures
   * - partition views, synthesis, floorplan, placement, scan, tree, hold
     - 14
     - groups at 538.2 to 551.5 ps at SS against taps plus 205.2 ps, 5 to 25 delay
       buffers each; 1,045 hold cells (106.3 um2) against run T18's 1,524 (155.2 um2)
   * - global route and route repair
     - 27
     - no overflow; setup +18.3 ps at SS and hold +3.1 ps at FF (run T18: +7.7 ps and
       -16.0 ps)
   * - detailed route
     - 64
     - no routing marker
   * - first to third ECO rounds
     - 143
     - before the third round's repair setup -39.1 ps on 20 endpoints and hold +4.9 ps at
       FF (run T18: -37.9 ps and -15.5 ps)
   * - trunk repeater
     - 148
     - taps at a mean of 336.0 ps at SS within 20.9 ps
   * - fourth round
     - 164
     - setup +7.2 ps, hold +5.7 ps at FF after its hold repair (12 free-running and
       reset-synchronizer endpoints had been under zero)
   * - fifth round
     - 178
     - before its repair setup -21.0 ps on one endpoint, hold +6.3 ps at FF
   * - tree stage with the tap trim
     - 183
     - no tree net over the slew limit; one copy on each of taps 2, 3, 6 and 7, taps
       from 20.4 ps to 7.3 ps at SS and 7.5 ps at FF
   * - sixth round
     - 196
     - setup +2.6 ps, hold +6.7 ps at FF, no slew violator
   * - port-path trim (seventh round)
     - 206
     - every port path met its budget at both corners (+5.5 ps at SS, +15.2 ps at FF),
       so nothing was trimmed
   * - final stage, GDS and tap table
     - 208
     - setup +2.1 ps at SS, hold +6.7 ps at FF, one corner a session; taps within 7.3 ps
       at SS, 7.2 ps at TT and 7.5 ps at FF, mean 343.7 ps at SS

Register groups across corners
------------------------------

The first ECO round measured the groups on the routed extraction. The global route's
estimate had put them on the target, and the routed wires made them late, as in every
run since T3. Unlike run T18's, every group still had delay buffers to give back, so the
first round took up to 11 out of a group (``core_4``, 185 ps late at SS), and the groups
came to the target within the step of a buffer. The miss that remains is the corners' own. On the third round's
extraction, against targets of 576.5 ps at SS and 423.7 ps at FF:

.. list-table::
   :header-rows: 1

   * - Groups
     - Sinks
     - Miss at SS
     - Miss at FF
   * - ``station_b_0`` to ``_3``
     - 2,820
     - +12.8 to +18.6 ps
     - -15.9 to -8.8 ps
   * - ``station_a_0`` to ``_7``
     - 472
     - +4.0 to +12.7 ps
     - -14.7 to -7.9 ps
   * - ``core_2`` to ``core_4``
     - 1,887
     - +25.0 to +32.5 ps
     - -28.1 to -16.6 ps

In run T18 the same miss was about +38 ps at SS and -38 ps at FF. The SLVT chains scale
by 1.7 from FF to SS, the taps' wires and the partitions' trees by 1.4, so a group that
hangs far up the tree, as the core bands on the trunk do, still splits its miss between
the corners.

Port paths
----------

The seventh round reads the port budgets from one slow and one fast session, as sign-off
does, with the reference registers ``g_station_a[6].u_spine_station/data_out[52]`` at SS
and ``g_station_b[2].u_spine_station/data_out[237]`` at FF. Every ``txP_ready`` path met
its budget, by 5.5 ps at SS and 15.2 ps at FF, so the round trimmed nothing. In run T18
the same paths missed by 7.4 ps at SS and 16.7 ps at FF.

Sign-off and own checks
-----------------------

The first sign-off run failed its slack check only on the three pending rows of run T18's
port paths, under which nothing failed any more::

   FAIL  slack        42 of 45 items passed, 156 s
           fail pending/setup/func/SS: nothing fails under the pending row chimbote_a2a:slack:setup/func/SS: remove the row

The rows were removed and the run started again (10 jobs, 37 minutes). It says
``SIGNOFF PASS`` with setup +2.1 ps at SS and hold +6.7 ps at FF, port skew 12.7 ps
(run T18 37.5 ps), clock-pin slew 39.9 ps at TT and static drop 1.57%::

   SIGNOFF PASS chimbote_a2a: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The mutant draw catches 26 of 30 with run T18's four survivors, and 18 of 20 control
mutants. The two control survivors weaken the split's test of which ranks fit the banks
(``subset_fits`` in ``offset_request``), and ``make split-check`` fails on both copies.

The scan shift and four-state simulations pass on the final netlists, and every target
script passes: utilization 53.49%, channels 4.97 to 10.15 um, SLVT 7.51%, 20.67% and
8.96% of cells (partition, top, flat), hold buffers 2.25%, 3.92% and 2.44% of cell area,
and idle power 7.77% of full load (8.019 mW against 103.140 mW).

Flat timing and clock
---------------------

Flat timing on both levels' netlists and SPEF misses setup at SS on one endpoint::

   corner mode   setup WNS   setup TNS   fail  hold WNS   hold TNS   fail
   SS     func        -0.7        -0.7      1      13.6        0.0      0
   SS     shift      838.1         0.0      0      13.6        0.0      0
   FF     func           -           -      -       6.1        0.0      0
   FF     shift          -           -      -       6.1        0.0      0
     SS func setup      -0.7  tx4_ready -> u_partition_4/_67780_/ENA

The endpoint is the enable of a clock gate inside partition 4, which ``tx_ready``
reaches through the partition's input buffer. The top's sign-off times the same path
against the partition's view with 5.5 ps to spare, and in run T18 the Liberty check found
the views up to 6.6 ps apart from flat timing for setup. The register bus, which missed by
160.3 ps in run T18, now meets flat setup: the ten worst crossings are all
``txP_ready`` paths, the tenth at +46.6 ps, so every ``cfg_*`` crossing keeps more.

The flat clock meets skew and taps and misses insertion::

   core_clk   49461     636.7   67.4   144.5  u_offset_allocator.u_counter_ram_6.u_macro/rclk
     top       sinks from  569.2 to  627.7
     partition sinks from  570.6 to  616.9
     macro     sinks from  587.2 to  636.7
   CLOCK TARGETS FAIL: insertion 636.7 ps (<= 595), skew 67.4 ps (<= 100), taps 7.9 ps (<= 20)

.. list-table::
   :header-rows: 1

   * - Check
     - Run T18
     - Run T19
   * - top sign-off
     - ``SIGNOFF FAIL``, slack fails on ``txP_ready``
     - ``SIGNOFF PASS``, 28 passed
   * - top port paths, SS setup and FF hold
     - -7.4 ps and -16.7 ps
     - +5.5 ps and +15.2 ps
   * - flat setup at SS
     - -160.3 ps (``cfg_wdata[24]``, 3 endpoints)
     - -0.7 ps (``tx4_ready``, 1 endpoint)
   * - flat hold at SS and FF
     - +18.0 ps and +2.7 ps
     - +13.6 ps and +6.1 ps
   * - flat insertion, skew, taps
     - 702.8, 142.3, 21.1 ps
     - 636.7, 67.4, 7.9 ps
   * - partition utilization
     - 54.62% (run P10)
     - 53.49% (run P11)
   * - top hold buffers
     - 5.73% of cell area
     - 3.92%
   * - SLVT share of the top
     - 18.30%
     - 20.67%
   * - idle power
     - 7.94%
     - 7.77%

What failed or went unchecked
-----------------------------

* Flat setup misses by 0.7 ps on ``tx4_ready`` into partition 4, and the flat clock's
  insertion is 636.7 ps against 595 ps. Both stand in ``signoff/pending``. No ECO was
  tried on the port path.
* The tap trim's estimate was rough: it took a stage as 22.4 ps at SS and expected
  15.8 ps of spread, and the routed taps came out within 7.3 ps.
* The Liberty check and the neighbour-hold table were not run on this layout, so the
  integration notes and ``doc/neighbour_hold.rst`` still give runs P10 and T18.
* The hand-off views of this layout were written by ``make handoff`` but not compared
  with those of run T18.

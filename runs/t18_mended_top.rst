T18: the top of the mended RTL
==============================

Run T18 builds the top with ``make top-views top-final`` from run P10's signed-off
partition. It is the first top of the RTL that mends the stalled-port table access and
the full-rate bank queue (Chimbote-A2A design review, R3-1 to R3-3). The top's RTL is
unchanged by the mends, so the top differs from run T14 through the partition's views,
the flow's thread counts (eight threads in every session, twelve in each detailed route)
and one change to the sixth ECO round described below. The run reached its final
stage, but its sign-off run fails on the ``tx*_ready`` port paths, so the top of the
mended RTL is not signed off.

Stages
------

The run was stopped once after its third ECO round and went on from the finished
stages, since each stage depends on the content of its inputs. The times below count
working minutes from the start and leave out the pauses.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (minutes)
     - Figures
   * - partition views, synthesis, floorplan, placement, scan, tree, hold
     - 14
     - taps at a mean of 340.4 ps at SS within 2.8 ps
   * - global route and route repair
     - 26
     - no overflow; setup +7.7 ps at SS and hold -16.0 ps at FF on 8 endpoints
   * - detailed route
     - 52
     - no routing marker
   * - first to third ECO rounds
     - 119
     - after the third round's route setup -30.6 ps on 17 endpoints, hold -15.5 ps at FF
   * - trunk repeater and fourth round
     - 147
     - setup +5.5 ps, hold -10.4 ps at FF on 4 endpoints, 4 slew violators
   * - fifth round and tree stage
     - 165
     - setup -4.1 ps on 5 endpoints, no slew violator, no tree net over the slew limit
   * - sixth round (second attempt)
     - 184
     - setup +5.0 ps, hold -10.5 ps at FF on 4 endpoints
   * - port-path trim (seventh round)
     - 195
     - five ``tx*_ready`` paths trimmed, three still under zero
   * - final stage, GDS and tap table
     - 200
     - setup -7.4 ps at SS, hold -16.7 ps at FF, one corner a session

The ECO rounds' own figures load both corners in one session, as the repair needs. The
final stage and sign-off load one corner a session, and the port budgets then count from
other registers (see below).

Sixth round: a crash on the first resize
----------------------------------------

The sixth round crashed on its setup repair's first resize, three minutes after its start::

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
    6# rsz::SizeUpMove::doMove(sta::Path const*, float)

The round's balance changed no group and its ``repair_design`` changed no cell, so the
setup repair made the session's first edit. In every earlier round one of them had
edited the netlist first. We ran the round's repair session again on the same database,
on scratch copies of the round:

* as it stands, and with every group balanced (``ECO_BALANCE=1``), it crashed the same way,
* with ``estimate_parasitics -placement`` before the repair, it crashed the same way,
* swapping every cell on the worst path to another flavour and back, in the same
  session before the repair, raised no crash, so the global router's callback is only
  registered once the repair starts,
* with ``global_route -start_incremental`` before the repair and ``-end_incremental``
  after it, the repair resized two cells and read setup at +5.6 ps where it had read
  -4.1 ps.

The ECO script now loads the global router's nets ahead of the setup repair when
``ECO_ROUTER_INIT`` is set, and only the sixth round sets it. The first five rounds'
databases were kept. The new lines are inactive in those rounds, so the make signatures
that the script's change had renewed for them were brought up to date by hand (their
outputs touched in stage order) and those rounds were not run again. A rebuild from a
clean checkout runs them with the committed script, which gives them the same sessions.

Port paths: a window that no cell choice meets
-----------------------------------------------

Sign-off times the partition's pins through its Liberty views and counts each port
budget from the top register nearest the mean clock arrival, one corner a session.
The seventh round found the same references that sign-off takes::

   reference slow core_clk {u_register_port.wdata[12]$_SDFFE_PP0P_/CLK}
   slack slow -7.1
   reference fast core_clk {g_station_b[3].u_spine_station/data_out[87]$_SDFF_PP0_/CLK}
   slack fast -16.7

It trimmed the five paths under 5 ps, and two of them crossed zero only by trading
setup at SS for hold at FF::

   endpoint                  setup  hold  setup  hold
   u_partition_6/tx_ready     -7.1   2.5    0.2   1.6
   u_partition_2/tx_ready     -5.1   0.6   -1.6   0.4
   u_partition_7/tx_ready     -4.5  -0.8   -2.9  -0.2
   u_partition_3/tx_ready     -2.6  -2.8    0.3  -0.5
   u_partition_4/tx_ready      4.6  -9.7   -7.4  -4.0

The window is too narrow for any cells. For ``u_partition_4/tx_ready`` at SS the input
delay starts from the reference register's late arrival of 635.2 ps, the partition's
clock pin is reached at 313.0 ps on the early side, and the partition's slow view asks
142.1 ps of setup, which leaves 86.7 ps from the port to the pin. At FF the reference
arrives at 329.5 ps on the early side, the pin at 258.8 ps on the late side, and the
fast view asks 107.3 ps of hold, so the same path must take at least 46.6 ps. Its three
BUFx4 cells take 94.1 ps at SS and 42.5 ps at FF, 2.2 times as long with the derates, so
46.6 ps at FF would be about 103 ps at SS. In run T14 the trim closed every port with
one swap.

The references set the window. In one-corner sessions on the final database, the top's
registers arrive at a mean of 592.4 ps at SS and 353.8 ps at FF, midway between early
and late. The partition's registers arrive at 554.5 ps at SS (taps 334.0 ps and run
P10's 220.5 ps) and 391.6 ps at FF (239.0 ps and 152.6 ps). The top's registers are
therefore 38 ps late at SS and 38 ps early at FF against the registers that the ports
reach inside the partitions. At SS the groups that the fifth round's balance left without
delay buffers (``station_b_1`` at 612.5 ps, ``station_b_2`` at 577.0 ps and ``core_4`` at
620.8 ps, without OCV) cannot come earlier. Across corners the top's registers arrive 1.67
times later at SS than at FF and the partition's registers 1.42 times, so a balance at SS
leaves the top early at FF. The top's groups are delayed by RVT buffers and the
partition's tree is built of SLVT buffers, which is the likely reason. Run P10's tree
also reaches its registers 14 ps later at SS than run P6's (220.5 against 206.5 ps).
The same late groups give the flat clock insertion miss
(``signoff/pending``, key ``clock-targets``).

A fix has to bring the top's groups to the partitions' arrival at both corners, such as
shorter heads for the groups without delay buffers and delay cells whose speed follows
the partition's tree across corners. That needs a new clock tree stage and every later
stage of the top, about three hours, and was not tried in this run.

Sign-off and own checks
-----------------------

The top's sign-off run (8 jobs, 40 minutes) says ``SIGNOFF FAIL`` with 27 checks passed
and the slack check failed. DRC, LVS, equivalence, the bench on the netlist (16 of 16),
the gate-level runs (24 of 24), clocks, static drop and slew pass, and the mutant draw
catches 26 of 30 (control 20 of 20) with run T14's four survivors::

   FAIL  slack        39 of 42 items passed, 327 s
           fail setup/func/SS: -0.007382 ns (at least 0), tx4_ready to u_partition_4/tx_ready; 3 of 17166 endpoints miss, by 0.0121 ns in all
           fail hold/func/FF: -0.016705 ns (at least 0), tx1_ready to u_partition_1/tx_ready; 6 of 17166 endpoints miss, by 0.05059 ns in all
           fail hold/shift/FF: -0.016705 ns (at least 0), tx1_ready to u_partition_1/tx_ready; 6 of 17166 endpoints miss, by 0.05059 ns in all
   SIGNOFF FAIL chimbote_a2a (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

The scan shift and four-state simulations pass on the final netlists, and the Liberty
check passes at SS, TT and FF, with the views within 6.6 ps of flat timing for setup and
34.6 ps for hold. Of the targets, only the partition's utilization misses (54.62%).

Flat timing and clock
---------------------

Flat timing on both levels' netlists and SPEF fails on setup at SS, on three endpoints of
one register bus bit::

   corner mode   setup WNS   setup TNS   fail  hold WNS   hold TNS   fail
   SS     func      -160.3      -343.0      3      18.0        0.0      0
   SS     shift      828.4         0.0      0      18.0        0.0      0
   FF     func           -           -      -       2.7        0.0      0
   FF     shift          -           -      -       2.7        0.0      0
     SS func setup    -160.3  u_register_port.cfg_wdata[24]$_SDFFE_PP0P_/QN -> u_partition_7/u_registers.access_data[24]$_DFF_P_/D

The top net after ``max_cap16983``, which carries the bit to partitions 2, 3, 6 and 7,
runs 240 um on M2, 66 um on M3 and 203 um on M4 to M7. Its extraction puts 12.5 kohm
between the driver and partition 7's pin, the wire takes 441 ps, and the first buffer
inside the partition sees 1,326 ps of slew and takes 204 ps. The global route already gave
the net 249 um of M2 guides, the detailed route followed them, and no ECO round changed
its wires. The partition's Liberty view
gives ``cfg_wdata[24]`` a pin capacitance and scalar setup and hold, with no transition
limit and no table by slew, so neither the top's repairs nor its sign-off see the slow net.
In run T14 the same crossing kept 28.5 ps flat.

The flat clock fails its three targets::

   core_clk   49325     702.8  142.3   220.2  u_offset_allocator.row[391]$_SDFFE_PP0P_/CLK
     top       sinks from  598.1 to  702.8
     partition sinks from  560.5 to  624.2
     macro     sinks from  571.2 to  668.7
   CLOCK TARGETS FAIL: insertion 702.8 ps (<= 595), skew 142.3 ps (<= 100), taps 21.1 ps (<= 20)

.. list-table::
   :header-rows: 1

   * - Check
     - Run T14 (before the mends)
     - Run T18
   * - top sign-off
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF FAIL``, slack fails
   * - top setup at SS
     - +6.9 ps
     - -7.4 ps (``tx4_ready``, 3 endpoints)
   * - top hold at FF, both modes
     - +5.5 ps
     - -16.7 ps (``tx1_ready``, 6 endpoints)
   * - flat setup at SS
     - +9.4 ps
     - -160.3 ps (``cfg_wdata[24]``, 3 endpoints)
   * - flat hold at FF
     - +2.4 ps
     - +2.7 ps
   * - flat insertion, skew, taps
     - 675.6, 122.0, 14.9 ps
     - 702.8, 142.3, 21.1 ps
   * - top's worst slew pin
     - 318.9 ps at FF
     - 317.3 ps at SS
   * - idle power
     - 7.77%
     - 7.94%

What failed or went unchecked
-----------------------------

* The top's sign-off fails on the ``txP_ready`` port paths, and flat timing fails on
  ``cfg_wdata[24]``. Both stand in ``signoff/pending``, as does the flat clock.
* No fix of either was tried. The port window needs the top's groups brought to the
  partitions' arrival at both corners. The bus net needs upper layers from the global route,
  or a transition limit at the partitions' pins in the top's repair sessions, or views
  whose pin constraints follow the slew.
* The sixth round's fix was seen to work on the round's own database only. The first five
  rounds were not run again with the changed script.

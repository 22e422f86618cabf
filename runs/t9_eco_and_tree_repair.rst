T9: the top placed on the final partition views, with its ECO to the end
==========================================================================

Run T9 is the first top run placed on the views of the final partition (run P6), with the
clock tree stage freezing the register groups' heads, the final stage connecting the
frozen cells to the supply, and the ECO routing clock nets on every signal layer. It kept
run T8's global route settings. It found three more faults of the flow, each fixed in a
script and run to its end:

* the repair at global route stopped on a net into a do-not-touch pin (RSZ-3006);
* the ECO's route of the changed nets stopped on a pin without an access point
  (DRT-1231), which the route of every net outside the tree then avoided;
* that route left the trunk open at ``clock_centre/A`` without a marker, as run T8's
  detailed route had, and the tree repair session routes such a net again.

Repair at global route
----------------------

The first attempt stopped in ``repair_design``::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_root_clock.u_root_gate.u_cell/SE' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net19189

The net joins a slew buffer to the root gate's SE and to ``u_partition_1/test_mode``. The
root gate is frozen with the tree, and the repair wanted a buffer in front of its pin.
``flow/top/fixed_pins.tcl`` now marks every net into a do-not-touch cell's input as
do-not-touch for the length of the repairs at global route and in the ECO, and releases
it afterwards. Two nets were held. The stage then read::

   hold at endpoints: 1982 under 5.0 ps at FF or SS, 1982 given 2050 delay cells (0 of them short of the setup room), 0 left
   after repair: slow setup: worst 22.9 ps, total 0.0 ps over 0 endpoints
   after repair: slow hold: worst 7.8 ps, total 0.0 ps over 0 endpoints
   after repair: fast hold: worst 4.8 ps, total 0.0 ps over 0 endpoints
   spine track demand on M4 and M6: worst cut 66.7% (limit 60%), OVER THE LIMIT

Detailed route
--------------

The detailed route ended without a marker after 17 passes in 24 min at twelve threads::

   21279, 3237, 1837, 705, 444, 315, 195, 135, 107, 76, 10, 2, 2, 1, 1, 1, 0

Setup on the extracted wires
----------------------------

On its extraction the routed top read::

   before the ECO: slow setup: worst -215.0 ps, total -23206.3 ps over 406 endpoints
   before the ECO: slow hold: worst -102.0 ps, total -3059.7 ps over 80 endpoints
   before the ECO: fast hold: worst -49.4 ps, total -1039.0 ps over 79 endpoints
   before the ECO: 1180 slew violators at the loaded corners

304 of the 406 setup misses run from ``u_offset_allocator.active_context`` to the
allocator's ``row`` registers. The cone compares the active context, and an OR3x1 and an
OA21x2 drive a buffer tree to the rows spread over x 211 to 340 um. The same path read
-77.5 ps in a session of its own on the global route database, and 22.9 ps in the
repair's own session. Stage by stage, the extraction adds about 20% to the loads of the
OR3x1 and of the buffers behind it, and the path's data delay grows from 1,143 ps to
1,302 ps:

.. list-table::
   :header-rows: 1

   * - Stage, path to ``row[21]``
     - Load at global route (fF)
     - Load extracted (fF)
     - Delay at global route (ps)
     - Delay extracted (ps)
   * - OR3x1 ``_27158_``
     - 18.8
     - 23.4
     - 139.3
     - 164.2
   * - OA21x2 ``_27164_``
     - 21.7
     - 23.4
     - 170.2
     - 191.6
   * - BUFx2 ``_27192_``
     - 31.8
     - 38.6
     - 119.3
     - 140.4
   * - BUFx2 ``_27387_``
     - 13.5
     - 17.0
     - 155.6
     - 187.3

Over all 23,303 signal nets with some wire, the extraction's wire capacitance is 0.977
times the global route's estimate, so the estimate is not low in general. It is low in
the allocator centre, where the wires run closest. The ECO mends the cone on the
extracted wires. A margin for the centre at global route is not tried.

ECO
---

The repair of the ECO session resized 388 cells and added 328 buffers for slew, and the
setup repair and two rounds of the endpoint hold step followed. 7,529 nets were touched.
The route of the changed nets stopped in its third pass::

   [ERROR DRT-1231] Pin u_offset_allocator.row\[338\]$_SDFF_PP0_/D does not have access point

The flop was not moved, and its net was one of the touched ones. The kept wires around
it left the pin no access point. A second session in which every net outside the tree
lost its wires and was routed again ended without a marker in 8 passes and 13 minutes::

   13357, 1467, 821, 46, 6, 6, 5, 0

A first try of that fallback in the same session as the failed route stalled at 1,065
markers for 60 passes, so the ECO now runs in three sessions: the repair, the route (the
changed nets first, then every net outside the tree if a pin has no access point), and
the tree repair.

The route's extraction showed ``clock_trunk_0_out`` open at ``clock_centre/A``
(``flow/top/tree_opens.py`` on the ECO's SPEF; the same script finds no open net on the
detailed route's SPEF). Every tap then arrived about 120 ps early in the timing report,
which read hold at -149.5 ps at FF. The tree repair session destroys the open net's wire
and routes it again. Its first try on every signal layer stopped with DRT-1231 at a
station register's SE pin, whose net then lost its wire too. On M2 to M7 the trunk
came out slow (334.2 ps from ``clock_trunk_0`` to ``clock_core_2_head`` at FF), and on M6
and M7, as the clock routing stage routes it, it came out as before (127.2 ps to
``clock_centre`` at FF, against 130.5 ps before the ECO). That version is the stage::

   after the ECO: slow setup: worst -44.3 ps, total -285.2 ps over 14 endpoints
   after the ECO: slow hold: worst -24.4 ps, total -116.8 ps over 9 endpoints
   after the ECO: fast hold: worst -44.0 ps, total -266.1 ps over 12 endpoints
   after the ECO: 356 slew violators at the loaded corners

The trunk's repair was first run by hand on the route's database, and the stage's
script was then written to repeat it (the same session, layers, thread count and
blocked pin). The committed stage has not yet been run from its start.

Sign-off
--------

The whole sign-off run (``--record``) read the final stage's database made from the
tree repair's output, with the views of run P6. Its verdict was FAIL, on five checks
whose pending rows still held run T8's opens and supply pins. Run again alone with those
rows removed (``--only grid,routing,ir,lvs,parasitics``, its own output folder), all five
passed::

   pass opens: 0 of 41394 signal nets open
   pass drop/VDD: 1.5629 % (at most 2), 10.9 mV at u_offset_allocator.u_counter_ram_1.u_macro (237.46, 162.96)
   pass drop/VSS: 1.2997 % (at most 2), 9.1 mV at u_offset_allocator.u_counter_ram_1.u_macro (237.46, 162.96)

DRC, levels, goals, crossings, equivalence, the bench and the gate simulations passed in
the whole run. These stay open::

   fail setup/func/SS: -0.044332 ns (at least 0), core_reset$_DFF_P_/QN to u_offset_allocator.prefix[760]$_SDFF_PP0_/D; 13 of 17166 endpoints miss
   fail hold/func/SS: -0.024394 ns (at least 0), g_station_a[3].u_spine_station/data_out[6]$_SDFF_PP0_/QN to u_offset_allocator.held_dest[62]$_SDFF_PP0_/D; 9 of 17166 endpoints miss
   fail hold/func/FF: -0.044044 ns (at least 0), g_station_b[3].u_spine_station/data_out[57]$_SDFF_PP0_/QN to u_offset_allocator.prefix[290]$_SDFF_PP0_/SI; 17 of 17166 endpoints miss
   fail slew/func/SS: 332 pins over; worst g_station_b[2].u_spine_station/_1531_/Y 0.5232 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.077565 ns (at most 0.0588), g_station_a[4].u_spine_station/data_out[47]$_SDFF_PP0_/CLK at 0.6034, mean 0.681
   fail all: 76.667 % (at least 85), 23 of 30 caught

The final stage's tap table (``doc/tap_arrivals.rst``) gives the taps at 369.4 ps on
average at SS, within 4.9 ps of each other, and at 278.5 ps at FF within 3.6 ps. The
flat timing script, on both levels' sign-off netlists and SPEF, reads setup -44.3 ps at
SS on 21 endpoints and hold -44.0 ps at FF on 30. Across a partition boundary the worst
are setup -35.1 ps from ``u_register_port.cfg_wdata[26]`` into partition 7 and hold
-13.2 ps at FF from ``tx1_ready`` into partition 1. The flat clock script reads, at SS
with OCV::

   core_clk   49021     869.3  280.7   362.7  u_offset_allocator.u_counter_ram_7.u_macro/rclk
     top       sinks from  640.7 to  826.3
     partition sinks from  588.5 to  655.7
     macro     sinks from  596.2 to  869.3
   tap spread 5.3

The taps now meet their target. The insertion and skew miss because the top's register
groups and the counter macros arrive up to 214 ps after the partitions' registers. The
groups were balanced at global route and not again on the extracted wires.

On the final databases the utilization, channel, SLVT and hold-buffer scripts pass:
partition 53.82%, channels 4.97 to 10.15 um, SLVT 7.97% (partition), 18.34% (top) and
9.07% (flat), hold buffers 5.05%, 5.56% and 5.11% of cell area. Idle standard-cell
power is 7.850 mW against 101.080 mW at full load (7.77%, flat at SS).

.. list-table::
   :header-rows: 1

   * - Top figure, sign-off
     - T8 (without the ECO)
     - T9
   * - Setup at SS
     - -115.2 ps, 159 endpoints
     - -44.3 ps, 13 endpoints
   * - Hold at SS and FF
     - -100.2 ps and -47.3 ps
     - -24.4 ps and -44.0 ps
   * - Slew at SS, pins over 320 ps
     - 1,114
     - 332
   * - Port skew at SS
     - 87.4 ps
     - 77.6 ps
   * - Open nets
     - 11 tree nets
     - none
   * - Static drop, VDD and VSS
     - not counted (1.48% and 1.23% alone)
     - 1.56% and 1.30%
   * - Taps at SS, spread
     - 18.9 ps with open nets
     - 4.9 ps

Not done
--------

* The ECO's routed database still misses setup and hold on a few endpoints. A second
  ECO round, which would route every net outside the tree again, was not run.
* The committed ECO stage has not been run from its start in one piece (see ECO).
* The spine's worst cut of 66.7% at global route stays over the 60% at which the stage
  warns.

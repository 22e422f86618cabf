T11: a repeater on the trunk, and one more ECO round
=====================================================

Run T11 continues from run T10's third ECO round. The trunk stage
(``flow/top/trunk_split.tcl``) puts a repeater at the middle of the trunk's one
segment, and a fourth ECO round repairs on the faster tree without a balance of the
groups. The final stage, the tap table, the hand-off and the sign-off read its database.
The flow is that of commit dae42b6.

Cause
-----

Run T10 found the tree's wires at the default width of 0.032 um (see its record). The
trunk net ``clock_trunk_0_out`` ran 282.6 um from ``clock_trunk_0`` at the root gate
to ``clock_centre`` with 4.2 kohm and 51 fF. Its far end reached the centre buffer and
the core groups' heads at 374 ps slew at SS, and every tap waited for it.

Fix
---

The trunk stage finds each trunk segment whose farthest load is more than 150 um from
its driver and puts an SLVT BUFx12f at the middle, on the segment's own row. The loads
east of the repeater move to its output net. Both nets keep the tree's do-not-touch mark
and are routed on M6 and M7, as the clock routing stage routes the tree::

   clock_trunk_0_out: 282.6 um to its farthest load, clock_trunk_1 at x = 146.0 um takes 7 loads
   trunk: 2 nets touched, 1 of them lose their wires
   taps at SS: mean 335.0 ps, spread 4.1 ps

No cell moved. The route ended without a marker after three passes (19, 1, 0), and the
extraction shows no open tree net. The trunk's pins left the slew report.

Fourth round
------------

A first try let the fourth and fifth rounds balance the groups on the faster tree. The
fourth round added one to five delay buffers to 17 groups, whose measured arrivals on
its route then came out up to 110 ps from what the balance expected (``core_7`` at
652.3 ps against a target of 541.5 ps). The fifth round took eight buffers out again,
its endpoint hold step gave 561 delay cells to 549 endpoints, and its route ended at
setup -39.4 ps on 15 endpoints and hold -14.4 ps at FF. Its repair also crashed twice,
once removing a buffer and once resizing a cell beside a net that the balance had
edited (signal 11 in the global router's callbacks). The balance now runs in a session
of its own, buffer removal is left out of the setup repair, and that try was set aside.

The trunk's repeater makes the taps and the core groups earlier together, since both
hang below the trunk, so the groups keep their place against the taps. The fourth round
therefore repairs without a balance (``ECO_BALANCE=0``). It gave 53 delay cells to hold
endpoints, touched 173 nets and routed 116 again in four passes (792, 15, 4, 0)::

   after the ECO: slow setup: worst 2.1 ps, total 0.0 ps over 0 endpoints
   after the ECO: slow hold: worst 21.5 ps, total 0.0 ps over 0 endpoints
   after the ECO: fast hold: worst 4.1 ps, total 0.0 ps over 0 endpoints
   after the ECO: 29 slew violators at the loaded corners

Sign-off
--------

The whole sign-off run (``--record``) read the final stage's database. Setup, hold and
the port registers' clock now meet their limits at SS, TT and FF in both modes::

   setup_slack_func_SS_ns 0.002095, hold_slack_func_SS_ns 0.021535
   hold_slack_func_TT_ns 0.011533, hold_slack_func_FF_ns 0.00409
   pass port_skew/func/SS/core_clk: 0.021681 ns (at most 0.0588)
   pass port_skew/func/FF/core_clk: 0.036841 ns (at most 0.0588), u_root_clock.rx_valid_seen$_SDFF_PP0_/CLK at 0.2998, mean 0.3366
   pass drop/VDD: 1.563 % (at most 2), 10.9 mV at u_offset_allocator.u_counter_ram_1.u_macro (237.46, 162.96)
   fail slew/func/SS: 21 pins over; worst g_station_b[0].u_spine_station/wire17462/A 0.377 ns (at most 0.32)

DRC, LVS, routing, the grid, levels and goals passed. The run's verdict was FAIL, since
the pending rows for slack and clocks still held run T9's misses and nothing failed under
them. The rows are removed; run again alone (``--only slack,clocks``, its own output
folder) both pass, slack on 42 of 42 items and clocks on 16 of 16. The mutant draw stays
at 23 of 30, and the slew row stays open.

The flat timing script, on both levels' sign-off netlists and SPEF, reads setup +2.1 ps at
SS and hold +21.5 ps at SS, and hold -7.4 ps at FF on 14 endpoints in both modes. Every
miss is on the register bus from ``u_register_port.cfg_wdata`` into the partitions'
``access_data`` registers, the worst in partitions 1 and 5, which the top's own timing
with the partition's view passes. Run T10's flat run met hold at FF (+1.1 ps on the same
bus) and missed setup by 7.0 ps on one endpoint. On the worst path at FF,
``cfg_wdata[21]`` is clocked 233.0 ps after the pin edge and
``u_partition_1/u_registers.access_data[21]`` 430.9 ps after it. The register port's
registers belong to ``core_1``, the only group left on the trunk's first segment. With the
segment's load cut to that group's head and the repeater, ``core_1`` came out 62 ps ahead
of the target at SS (479.0 against 541.5 ps, midway) and further ahead at FF, and the
fourth round, which did not balance, left it there. The table of hold closure between
neighbours (``make neighbour-hold``) puts the bus's common clock point at
``clock_trunk_0/Y``, with 6.6 ps of reconvergence credit at FF, and counts 22 hold cells
in the top and 1,440 in the partitions on its worst paths.

The flat clock script reads, at SS with OCV::

   core_clk   49021     700.1  194.4   262.8  u_offset_allocator.row[511]$_SDFFE_PP0P_/CLK
     top       sinks from  505.7 to  700.1
     partition sinks from  551.7 to  617.9
     macro     sinks from  559.3 to  681.5
   tap spread 4.5

The latest sinks are the allocator's rows in ``core_4``, whose chain has no delay buffer
left. On the trunk stage's extraction the earliest groups were ``core_1`` and ``core_2``,
at 479.0 and 495.7 ps midway at SS without OCV against a target of 541.5 ps, and the
fourth round did not balance them again.

On the final databases the utilization, channel, SLVT and hold-buffer scripts pass:
partition 53.82%, channels 4.97 to 10.15 um, SLVT 7.97% (partition), 18.24% (top) and
9.06% (flat), hold buffers 5.05%, 5.71% and 5.13% of cell area. Idle standard-cell power
is 7.858 mW against 101.100 mW at full load (7.77%, flat at SS). The scan shift simulation
passes through all eleven chains on the final netlists.

The hand-off (``make handoff``) and the Liberty check were made from this database. The
views agree with flat timing within 11.9 ps for setup and 34.4 ps for hold at SS, and the
fast view timed against the flat SS netlist fails on 5,067 port checks, worst by
320.4 ps on ``tx6_valid`` setup, as a view of the wrong corner should.

Release runs
------------

Both levels ran with the release bars (``--release``), each in an output folder of its
own. The partition's run read run P6's final database::

   SIGNOFF PASS dispatch_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run read this run's final database::

   SIGNOFF FAIL chimbote_a2a (not signed off): 28 passed; failed: mutants, electrical; not applicable: frozen, antenna, rebuilt, faults

Under the release bars an open item fails, so the top's two open rows, the slew pins and
the mutant draw, fail it. Everything else passed, slack and clocks included.

Slew
----

The pins that stay over 320 ps lie on long spine wires that the repair buffered on its
estimates. ``net17462`` runs 100 um from a BUFx16f at x = 333 um to another at x = 233 um
with 49 fF of wire, and arrives at 377 ps. A scan enable net drives 80 flops of the
allocator from a BUFx24 and arrives at 343 ps. The repair estimates such a wire from its
Steiner tree with the layers' average resistance and sees no violation, while the
extraction of the routed wire reads more. The ECO does not yet repair from the
extracted slews.

.. list-table::
   :header-rows: 1

   * - Top figure
     - T10
     - T11
   * - Taps at SS, TT and FF (final stage)
     - 366.9, 306.5 and 276.6 ps
     - 335.0, 271.4 and 239.3 ps
   * - Tap spread at SS
     - 4.1 ps
     - 4.1 ps
   * - Setup at SS, sign-off
     - -7.0 ps, 5 endpoints
     - +2.1 ps
   * - Hold at SS, TT and FF, sign-off
     - met
     - met, +4.1 ps at FF
   * - Slew pins over 320 ps at SS, sign-off
     - 27, up to 377.1 ps
     - 21, up to 377.0 ps
   * - Port skew at SS, TT and FF
     - met, 63.7 and 80.1 ps
     - 21.7, 19.7 and 36.8 ps
   * - Flat insertion and skew at SS with OCV
     - 769.0 and 183.0 ps
     - 700.1 and 194.4 ps

Not done
--------

* 21 pins exceed the slew limit at SS, on long spine wires (see Slew).
* Flat hold misses by 7.4 ps at FF on 14 endpoints of the register bus (see Sign-off).
  The top's ECO times the partitions by their view and cannot see them. A fifth round
  that only adds delay buffers to the groups ahead of their target, ``core_1`` first,
  was not tried.
* Flat insertion and skew miss (700.1 and 194.4 ps). The first try's balance after the
  repeater shows that a balance on the faster tree needs its own extraction before the
  repair that follows it.
* The whole flow has not run from synthesis in one piece with the trunk stage; run T11
  continued run T9's routed database.

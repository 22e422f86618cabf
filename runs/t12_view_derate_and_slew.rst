T12: hold margin for the partition view, slew from the extraction
=================================================================

Run T12 continues from run T11's fourth ECO round with two more rounds and a tree
stage between them. The fifth round splits the nets whose extracted slew breaks the
limit and mends hold at the partitions' register-bus pins to a larger margin. The tree
stage puts a repeater on one slow tree net, and the sixth round balances its group and
repairs again. The final stage, the tap table, the sign-off, the flat checks and the
hand-off read the sixth round's database. The flow is that of commit 6dcdb70.

Cause
-----

Run T11's flat timing missed hold at FF by up to 7.4 ps on 14 endpoints of the register
bus into the partitions, which the top's own timing passed with 4.1 to 9.5 ps. On every
such pin the two readings stood 11.8 to 13.0 ps apart:

.. list-table::
   :header-rows: 1

   * - Pin at the top
     - Top hold at FF (sign-off)
     - Flat hold at FF
   * - ``u_partition_1/cfg_wdata[21]``
     - +5.0 ps
     - -7.4 ps
   * - ``u_partition_5/cfg_wdata[27]``
     - +5.8 ps
     - -6.3 ps
   * - ``u_partition_5/cfg_restart``
     - +7.4 ps
     - -5.6 ps
   * - ``u_partition_1/cfg_valid``
     - +7.6 ps
     - -4.2 ps

The partition's timing view folds its internal clock insertion and input path into
one hold constraint per pin (92.4 ps on ``cfg_wdata[25]`` at FF). The 5% derate of the
constraints applies to delays at the top, not to that constraint, so the view carries
the partition's 174 ps of internal insertion and its 69 ps of input path (four hold
buffers) without derate. 5% of both is 12.2 ps, close to what was measured. Every other crossing into a partition
had more margin at the top, and the ports' budgets cover ``rx_data``, ``rx_valid`` and
``tx_ready``.

The 21 slew pins of run T11 (29 on the ECO's extraction at SS and FF) sat on nets that
``repair_design`` finds on the extraction but then rebuilds from their Steiner
estimate, which reads them as good. Six are spine wires of 90 to 135 um, most of them
between two BUFx16f, which the router took on detours with 37 to 50 fF of wire. One is a
scan enable net of 80 flops, whose far cluster lies up to 29 um from its BUFx24 on a
resistive route. The last was a tree net, ``clock_core_6_head_out``, 200 um long and
165 um of it on M2, at 320.7 ps.

Fix
---

* ``hold_endpoints.tcl`` gives a partition pin whose fan-in holds only top registers a
  margin of its own. The fifth and sixth rounds set it to 18 ps, the usual 5 ps and
  13 ps for the view's missing derate. Pins fed by a port keep 5 ps.
* ``slew_split.tcl`` reads the round's extracted slew report and puts a BUFx12f halfway
  between the driver of each violating net and its violating loads. Every load nearer
  that buffer than the driver moves to it. Tree nets are left to the tree stage.
* ``tree_slew.tcl`` puts an SLVT BUFx12f at the middle of each slow tree net and routes
  both halves on M6 and M7. The sixth round balances the groups that have such a
  repeater (``ECO_BALANCE=repeated``).

The fifth round gave the 43 register-bus pins one HB2 each, and split seven nets::

   net17462           2    103.1        2  slew_split_1 at 287.8 132.0
   net23474          18     28.7       47  slew_split_5 at 250.3 131.2
   clock_core_6_head_out   1   -   -  tree or fixed net, left
   after the ECO: slow setup: worst -3.4 ps, total -3.4 ps over 1 endpoints
   after the ECO: fast hold: worst 2.4 ps, total 0.0 ps over 0 endpoints
   after the ECO: 3 slew violators at the loaded corners

Its first route stopped on a pin without an access point
(``u_offset_allocator.sweep_row[3]``'s SE, beside the scan enable's new buffer), and
the second ended clean. Two pins of one more spine net came over the limit on the new
route, and ``clock_core_6_delay_7/A`` stayed at 320.7 ps.

The tree stage put ``clock_core_6_head_repeater`` at x = 387.4 um, with no cell moved,
and routed it clean. ``core_6`` then arrived at 463.4 ps at SS and 291.5 ps at FF
against targets of 544.0 and 385.5 ps, and hold at FF read -25.9 ps on 22 endpoints.
The sixth round added five delay buffers to ``core_6``, swapped one cell's flavour for
the setup miss, split the last spine net and gave 12 hold cells::

   after the ECO: slow setup: worst 18.7 ps, total 0.0 ps over 0 endpoints
   after the ECO: slow hold: worst 21.5 ps, total 0.0 ps over 0 endpoints
   after the ECO: fast hold: worst 5.1 ps, total 0.0 ps over 0 endpoints
   after the ECO: 0 slew violators at the loaded corners

The final stage, one corner a session, reads setup +12.3 ps at SS and hold +21.5 ps
at SS and +5.1 ps at FF.

Sign-off
--------

The whole sign-off run (``--record``) read the final stage's database and the testbench
of commit a9aeead. Everything but the mutant draw passed, slew included::

   setup_slack_func_SS_ns 0.012262, hold_slack_func_SS_ns 0.021528
   hold_slack_func_TT_ns 0.012382, hold_slack_func_FF_ns 0.005119
   pass slew/func/SS: 0 pins over; worst g_station_b[0].u_spine_station/wire17470/A 0.3189 ns (at most 0.32)
   pass port_skew/func/FF/core_clk: 0.039347 ns (at most 0.0588)
   pass drop/VDD: 1.563 % (at most 2), 10.9 mV at u_offset_allocator.u_counter_ram_1.u_macro
   SIGNOFF OPEN chimbote_a2a (not signed off): 28 passed; open: mutants

The release run (``--release``, its own output folder) says ``SIGNOFF FAIL`` with 29
checks passed and the mutant draw failed, as an open item must under the release bars.

The flat timing script passes on both levels' sign-off netlists and SPEF. The register
bus now reads +5.5 ps at FF flat, where run T11 read -7.4 ps::

   SS func setup      10.7  tx7_ready -> u_partition_7/_66247_/ENA
   FF func hold        5.5  u_register_port.cfg_wdata[16]$_SDFFE_PP0P_/QN -> u_partition_1/u_registers.access_data[16]$_DFF_P_/D
   FLAT TIMING PASS

The flat clock script still fails, with the taps within their target::

   core_clk   49021     708.6  201.2   269.7  u_offset_allocator.row[430]$_SDFFE_PP0P_/CLK
     top       sinks from  507.3 to  708.6
     partition sinks from  554.6 to  620.2
     macro     sinks from  562.2 to  687.3
   tap spread 3.8

On the final databases the utilization (53.82%), channel (4.97 to 10.15 um), SLVT
(7.97%, 18.20% and 9.06%) and hold-buffer (5.05%, 5.78% and 5.14%) scripts pass, and
idle standard-cell power is 7.859 mW against 101.110 mW at full load (7.77%). The scan
shift simulation passes through all eleven chains on the final netlists.

The hand-off (``make handoff``) was made from this database and the Liberty check passes
at every corner. The views agree with flat timing within 10.5, 3.5 and 2.4 ps for setup
and 34.3, 24.9 and 19.2 ps for hold at SS, TT and FF. A try that read the parasitics
before the constraints in the views' sessions, as the final stage does, brought the SS
session's own setup figure from -49.6 ps to +17.2 ps, but moved the SS view by up to
25.6 ps for setup and 57.1 ps for hold against flat timing, and the check failed on
4,313 port checks. The views are therefore written as in run T11, and the figure of
-49.6 ps beside the SS view stands, with sign-off's +12.3 ps the one that counts. Why the
reading order moves the view itself was not found.

.. list-table::
   :header-rows: 1

   * - Top figure
     - T11
     - T12
   * - Setup at SS, sign-off
     - +2.1 ps
     - +12.3 ps
   * - Hold at SS, TT and FF, sign-off
     - +21.5, +11.5 and +4.1 ps
     - +21.5, +12.4 and +5.1 ps
   * - Slew pins over 320 ps at SS, sign-off
     - 21, up to 377.0 ps
     - 0, worst 318.9 ps
   * - Port skew at SS, TT and FF
     - 21.7, 19.7 and 36.8 ps
     - 22.1, 22.3 and 39.3 ps
   * - Taps at SS and their spread
     - 335.0 and 4.1 ps
     - 337.6 and 3.5 ps
   * - Flat setup at SS, hold at SS and FF
     - +2.1, +21.5 and -7.4 ps
     - +10.7, +21.5 and +2.4 ps
   * - Flat insertion and skew at SS with OCV
     - 700.1 and 194.4 ps
     - 708.6 and 201.2 ps
   * - Cell area, sign-off
     - 5,416.5 um2
     - 5,424.3 um2
   * - Verdict of the whole run
     - FAIL (stale pending rows, slew and mutants open)
     - OPEN (mutants)

Not done
--------

* The mutant draw stays at 23 of 30 (see the README's open items).
* Flat insertion and skew miss (708.6 and 201.2 ps). Neither round moved the groups
  other than ``core_6``.
* The worst slew pin is 1.1 ps inside the limit at SS. The split rule takes one buffer
  per net and was not judged with a margin.
* The extra hold margin applies to partition pins fed by top registers only. The view's
  missing derate also applies to port-fed pins, whose budgets the ports carry.
* The rounds ran on run T11's routed database. The whole flow has not run from synthesis
  to GDS in one piece with these stages.

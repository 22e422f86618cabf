T10: two more ECO rounds on the routed top, with the groups balanced on its wires
===================================================================================

Run T10 starts from run T9's ECO database (``build/top/route/5_3_eco.odb``) and takes it
through two more rounds of the ECO stage of commits 96ad2f3 and a1d0632, each on the extraction of the
round before. Each round now begins with a balance of the top's register groups on the
extracted wires. The final stage, the tap table and the whole sign-off run (``--record``)
read the third round's database.

Cause
-----

Run T9's sign-off left setup at -44.3 ps, hold at -44.0 ps at FF, 332 slew pins and a port
skew of 77.6 ps at SS. Its flat clock report put the top's groups 640.7 to 826.3 ps after
the pin edge against 588.5 to 655.7 ps for the partitions' registers. The groups had been
balanced on global route estimates, and on the extracted wires every group came out late.
On the T9 database at SS, against a target of 575.9 ps (the taps' 369.4 ps and the
partition's own 206.5 ps)::

   station_b_2       705     691.2       3      -3
   core_3           1023     715.5       4      -4
   core_4            575     756.6       3      -3
   core_6             20     752.2      10      -7

Fix
---

* The ECO balances each group on the extraction before it repairs anything. Delay
  buffers come off the end of a chain, next to the leaf buffer, so that the head's
  pre-routed net keeps its wire (``balance_on_wires`` in ``flow/top/balance.tcl``). The
  second round took 55 buffers out. ``core_4`` had none left and stays about 40 ps late.
* The counter macros' clock buffers become SLVT BUFx12f. As BUFx8 RVT each took about
  90 ps at SS from its leaf net.
* A pin without an access point (DRT-1231) now clears the wires of every cell within
  2 um of it, and the route of the changed nets runs again. In run T9 the same pin,
  ``u_offset_allocator.row[338]/D``, sent the whole design through a second route.
  The third round met it again; 188 nets lost their wires around it and the route ended
  without a marker in five passes.

Rounds
------

.. list-table::
   :header-rows: 1

   * - ECO figures (SS setup, SS hold, FF hold, slew pins)
     - Before the round
     - After its route
   * - Round 2 (3,253 nets touched, 3,067 routed again)
     - -44.3, -24.4, -44.0 ps, 356
     - -28.4, +10.4, -11.1 ps, 44
   * - Round 3 (1,152 nets touched, 1,024 plus 188 routed again)
     - -28.4, +10.4, -11.1 ps, 44
     - -7.0, +15.9, +2.2 ps, 35

The route of round 2 ran 7 passes in 11 minutes at twelve threads::

   18598, 815, 396, 41, 1, 1, 0

Neither round left a tree net open.

Sign-off
--------

The whole sign-off run read the final stage's database of the third round::

   fail setup/func/SS: -0.007003 ns (at least 0), u_offset_allocator.held_valid[13]$_SDFF_PP0_/QN to u_offset_allocator.row[39]$_SDFFE_PP0P_/D; 5 of 17166 endpoints miss
   fail slew/func/SS: 27 pins over; worst g_station_b[0].u_spine_station/wire17462/A 0.3771 ns (at most 0.32)
   fail slew/func/FF: 31 pins over; worst clock_centre/A 0.3746 ns (at most 0.32), clock_core_6_head/A 0.3727 ns (at most 0.32)
   fail port_skew/func/TT/core_clk: 0.063731 ns (at most 0.0588), u_root_clock.rx_valid_seen$_SDFF_PP0_/CLK at 0.3973, mean 0.461
   fail port_skew/func/FF/core_clk: 0.080066 ns (at most 0.0588), u_root_clock.rx_valid_seen$_SDFF_PP0_/CLK at 0.2999, mean 0.3799

Hold passes at SS, TT and FF in both modes, and port skew passes at SS. The final stage's
own timing script read -87.6 ps on the port paths where sign-off read -7.0 ps. It read the
constraints before the parasitics, so the register at the mean clock arrival, from which
every port budget counts, was picked without wires and fell in ``core_4``. The script now
reads the parasitics first.

.. list-table::
   :header-rows: 1

   * - Top figure, sign-off
     - T9
     - T10
   * - Setup at SS
     - -44.3 ps, 13 endpoints
     - -7.0 ps, 5 endpoints
   * - Hold at SS, TT and FF
     - -24.4, -32.5 and -44.0 ps
     - met
   * - Slew pins over 320 ps at SS
     - 332, up to 523.2 ps
     - 27, up to 377.1 ps
   * - Port skew at SS, TT and FF
     - 77.6, 63.2 and 80.0 ps
     - met, 63.7 and 80.1 ps
   * - Taps at SS, spread
     - 369.4 ps, 4.9 ps
     - 366.9 ps, 4.1 ps

The tree's wires
----------------

The slew that stays is at the trunk's far end (``clock_centre/A`` and the core groups'
heads) and at a few station buffers on long spine wires. The trunk net, 280 um on M6,
reads 4.2 kohm and 51 fF in the extraction, about 12 ohm/um where the clock tree stage
expected 2.4 ohm/um of its 0.16 um rule. The final GDS has no tree wire wider than
0.032 um on M6 or M7. The detailed router reads every wire already in the database at
the layer's default width and writes it back so (``io::Parser`` of the router), and the
global route stage had taken the rule off the nets. The clock routing stage's tap
arrival of 275 ps on its own wide wires thus became 369 ps on the routed top in every run
since T6. A try that gave the eight tree nets their rule back and routed them again on
this database overflowed the global route on M6 and M7, where the signals now run, and
the router dropped the rule from two of them; it was stopped. Run T11 adds a repeater to
the trunk instead.

Not done
--------

* Five endpoints miss setup by up to 7.0 ps, and 27 pins exceed the slew limit at SS.
* The free-running group's RVT delay chain and the tree's SLVT buffers scale apart, so
  ``u_root_clock.rx_valid_seen`` arrives 64 ps early at TT and 80 ps early at FF.
* The targets and the hand-off were not run on this database; run T11 followed. The
  flat timing script read setup -7.0 ps at SS on one endpoint and hold met (+1.1 ps at
  FF), and the flat clock script an insertion of 769.0 ps and a skew of 183.0 ps at SS
  with OCV (top registers 598.3 to 769.0 ps, partition registers 585.9 to 652.1 ps,
  counter macros 593.6 to 750.4 ps, taps within 4.5 ps).

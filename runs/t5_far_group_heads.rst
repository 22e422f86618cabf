T5: strong heads for far register groups
========================================

Run T4 showed that the core groups east of the die centre, whose head buffer sits at
the centre node and drives up to 200 um of wire, arrived with a slew that made their
first delay buffer take 272 ps at SS on the global route. The clock tree stage now gives
a group whose registers lie more than 60 um from its node a BUFx12f head, the tree's own
buffer. Everything else is as in run T4, from the same placement and scan database.

The stronger heads add input load at the centre node, so the taps arrive 13.5 ps later
at the clock stage (305.8 ps against 292.3 ps at SS, placement estimate).

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - T4
     - T5
   * - Balance target at SS (ps)
     - 587.2
     - 573.6
   * - Group means after the balance (ps)
     - 578 to 626
     - 563 to 601
   * - Setup at SS before repair
     - -167.3 ps, 62 endpoints
     - -92.8 ps, 36 endpoints
   * - Hold at SS before repair
     - -128.6 ps, 18 endpoints
     - -66.7 ps, 6 endpoints
   * - Hold at FF before repair
     - -104.8 ps, 733 endpoints
     - -70.7 ps, 473 endpoints
   * - Setup at SS after repair
     - -31.3 ps, 3 endpoints
     - -13.4 ps, 3 endpoints
   * - Hold at SS after repair
     - -20.3 ps, 4 endpoints
     - +8.3 ps
   * - Hold at FF after repair
     - -15.8 ps, 10 endpoints
     - -18.2 ps, 13 endpoints
   * - Spine's worst cut, M4 and M6
     - 64.1%
     - 60.3%

The taps still arrive about 47 ps later on the global route than the clock stage's
placement estimate, which puts every M6 resistance on the tree's nets. The group means
still spread over 38 ps, because a station group can only be delayed, never sped up,
and station B of column 1 arrives 27 ps over the target with no delay buffer to remove.

Detailed routing and final stage
--------------------------------

Detailed routing at eight threads ended without a marker after 28 passes in 53 minutes::

   Number of violations: 23350, 8687, 7063, 1957, 1139, 860, ... 9, 7, 1, 1, 1, 1, 1, 1, 0

The last marker was an M2 short in the allocator at the spine centre, between two
signal nets, and it cleared on the 28th pass. ``check_antennas`` reported nothing.

The final stage's first extraction lost the tree's parasitics. The clock tree stage
names each buffer's output net after the buffer, and the SPEF reader took a node of
such a net (``clock_tap_1:8``) for a pin of the instance::

   [WARNING STA-1652] build/top/final/6_final.spef line 579724, pin clock_tap_1:8 not found.

With 1,001 such warnings the taps read 142.3 ps at SS. The final stage now renames
those nets with an ``_out`` suffix before it writes the database, and the warnings are
gone.

Extracted timing of the final stage (OpenRCX, one corner per session)::

   corner slow   worst slack max -88.6   worst slack min -31.3   tns max -1170.1
   corner fast   worst slack max 212.5   worst slack min -34.1

On the routed wires the two halves of the H-tree differ. The taps of the west columns
arrive at 383 to 386 ps at SS and those of the east columns at 351 to 354 ps, a spread
of 34.2 ps against the 20 ps target, because the stage of ``clock_pair_west`` takes
107.9 ps at SS against 76.2 ps for ``clock_pair_east``. The worst setup path runs from ``u_offset_allocator.read_macro[1]``
on ``core_3`` to ``read_data[14]`` on ``core_2``, whose registers are clocked 142 ps
apart on the routed tree. The head of ``core_3`` (a BUFx4, its group lying within 60 um
of its node) takes 151.8 ps.

Repair on the routed database
-----------------------------

A repair stage on the routed database was tried and not kept. It routed the design
globally in its own session for the incremental routes, read the extraction of the
routed wires, and ran the slew, setup and hold repairs. The slew repair stopped on a
buffer that the global route stage had added::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew18160/Y'
   and net 'net18158' at grid (509295, 137085): found route to 1 pins, expected 105

With that step skipped, the hold repair inserted 33 buffers. The stage then found no
detailed wire on any of the 2,427 nets that it meant to route again::

   ECO: 1341 cells new, moved or resized, 2427 nets to route again, 0 wires removed

The session's own global route had most likely dropped the wires, so the router would
have routed the whole top again. The attempt was stopped there, and the sign-off run
below is on the database without it.

Sign-off run
------------

The whole run of the sign-off command on this database took 43 minutes at eight jobs,
nearly all of it in DRC. It passed 23 checks, among them equivalence, gate-level simulation,
crossings, DRC (no marker outside the rules that stock blocks break too), LVS, routing
and the supply grid, and failed six::

   fail setup/func/SS: -0.088566 ns (at least 0), u_offset_allocator.read_macro[1]$_SDFFE_PP0P_/QN to u_offset_allocator.read_data[14]$_SDFFE_PP0P_/D; 36 of 17166 endpoints miss
   fail hold/func/FF: -0.036867 ns (at least 0), scan_in[7] to u_partition_4/scan_in[3]; 421 of 17166 endpoints miss
   fail slew/func/SS: 1139 pins over; worst _19055_/A 0.4804 ns (at most 0.32)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[8], scan_out[9]
   fail port_skew/func/SS/core_clk: 0.11455 ns (at most 0.0588), u_offset_allocator.prefix[380]$_SDFF_PP0_/CLK at 0.4932, mean 0.6077
   fail drop/VDD: 6.2811 % (at most 2), 44 mV at u_offset_allocator.u_counter_ram_6.u_macro (339.412, 119.76)
   fail dispatch_partition: build/signoff/dispatch_partition/report.json says FAIL
   error run: runs/signoff.csv has no row for chimbote_a2a

The first start of the run was stopped after a minute, because the grid check found no
feed point for the top's supplies. The power stage writes the bump points, and the
top's configuration now includes them. The record check had no figures to compare
with, and the run's figures have since been added to ``runs/signoff.csv``; that check
has not run again. The mutant draw stays at 23 of 30, as listed.

Flat timing
-----------

The flat timing script first failed on this run's extraction, because the top's SPEF
names some nets with a slash under the divider ``|``, and the reader left 14,384 top
nets without parasitics. The script now rewrites those names in copies of the netlist
and SPEF. Its result, with both levels' final netlists and extracted parasitics::

   corner mode   setup WNS   setup TNS   fail  hold WNS   hold TNS   fail unannot
   SS     func       -88.6     -1170.1     36     -32.8     -493.5     34       0
   SS     shift      777.6         0.0      0     -32.8     -493.5     34       0
   FF     func           -           -      -     -35.6    -1998.8    153       0
   FF     shift          -           -      -     -35.6    -1998.8    153       0

   FAIL insertion 752.2 ps over 595
   FAIL skew 228.0 ps over 100
   FAIL tap spread 36.2 ps over 20

Not done
--------

* No repair on the routed database is in the flow, so slew, hold and the clock
  balance stay as the global route left them.
* The top's IR drop was read only from the sign-off run's voltage table. The counter
  macros sit lowest (656 mV on VDD against 700 mV), but the partitions' own supply pins
  already lose 32.5 mV (4.6%), so the whole path from the M9 bumps down to M6 carries
  too much resistance for the 303 mW of the design, not only the spine. No change to
  the grid has been tried.

T8: pin access left to the detailed router, and the top routed
=================================================================

Runs T6 and T7 stopped their detailed route with markers in one square of the
allocator centre (x 240 to 285 um, y 125 to 152 um). Run T8 finds the cause in the
global route's guides and routes the top without a marker in 17 passes and 38 minutes.
It keeps run T7's tree, grid and endpoint hold step, and changes two settings:

* the global route leaves half of M2 and 30% of M3 to pin access (0.15 on every layer
  up to run T7), and keeps 0.15 on M4 to M7;
* the global placement's target density is 0.45 (0.60 up to run T7).

The run was built from the partition views of the partition's clock tree stage, with
placement estimates, so that the top could start while the partition was routed. The
views of the final partition (run P6) were written before the ECO stage, and the final
stage and the sign-off run read them. A clean ``make`` writes the final views first and
places the top on them, so it does not repeat this run exactly.

Cause
-----

``flow/top/guide_demand.py`` counts, per gcell and layer, the nets whose guides cross
the gcell against the tracks that the supply grid and the tree's wide wires leave
free. On the global route database of a rebuild with run T7's settings (run T8a), the
square's M2 guides outnumbered its free M2 tracks in the rows of the stall, while the
same box over the spine further west stayed under 56%:

.. list-table::
   :header-rows: 1

   * - Square, guides against free tracks, global route stage
     - M2
     - M3
     - M4
   * - Run T7's settings (T8a)
     - 97 to 119%, 1,437 gcells over
     - 67 to 87%
     - 71 to 82%
   * - Density 0.45
     - 91 to 115%, 1,403 gcells over
     - 65 to 84%
     - 67 to 79%
   * - Density 0.45 and M2 0.5, M3 0.3 (run T8)
     - 66 to 86%, 479 gcells over
     - 62 to 81%
     - 79 to 84%

The shares are those of the rows at y 129 to 147 um, and the counts of gcells over
cover the whole square. The first two rows were counted by a first version of the
script, which gave the tree's plain wires a narrower keep-out.

The global router counts M2 as routing capacity, but in this square the cells' pins
take most of it. The square holds 11.5 pins per um2 and its densest part (x 250 to 280
um, y 128 to 150 um) 13.1, against 8.1 in a square of the same size east of the die
centre (x 300 to 345 um), which holds station B of column 2. The square holds station B
of column 1 (857 cells), 241 of the spine's BUFx16f repeaters and 257 endpoint hold
cells besides the allocator's logic. At the lower density its densest part holds 11.1
pins per um2.

On M6 the gcells over their free tracks gather on the rows of the tree's two lines,
where the global router counts one track per gcell more than the wide wire leaves. The
markers of runs T6 and T7 lay on M2 to M4.

The lower density alone moved few guides. With both changes, M2 and M3 work fell to M4
and M5, which had room.

Global route
------------

The route repair stage re-routes the balanced database and adds the endpoint hold
cells, which raised the square's demand again (M2 72 to 101%, M4 up to 108%). The spine's
worst cut on M4 and M6 rose to 65.9%, over the 60% at which the stage warns, and run T8a
with the old density read 71.1%.

::

   after repair: slow setup: worst 15.6 ps, total 0.0 ps over 0 endpoints
   after repair: slow hold: worst 5.0 ps, total 0.0 ps over 0 endpoints
   after repair: fast hold: worst 1.9 ps, total 0.0 ps over 0 endpoints
   hold at endpoints: 2549 under 5.0 ps at FF or SS, 2549 given 2608 delay cells

The taps arrived at 273.6 ps at SS on the tree's extracted wires, spread over 3.9 ps,
and the register groups lay between 494 and 514 ps against a target of 503.6 ps after
the balance's three passes.

Detailed route
--------------

The detailed route ended without a marker after 17 passes at twelve threads, in 38 min
of elapsed time::

   T8:  22849, 4444, 2872, 1508, 1073, 811, 621, 581, 493, 322, 99, 51, 14, 13, 5, 5, 0
   T7:  46594, 14852, 11174, 9104, 8116, 7275, 6763, 6448, 6212, 5811, 4819, 4179,
        3422, 3108 (stopped)

ECO
---

Before its ECO the routed top read, on its extraction and the final partition views::

   before the ECO: slow setup: worst -115.2 ps, total -4921.9 ps over 159 endpoints
   before the ECO: slow hold: worst -100.2 ps, total -2231.9 ps over 54 endpoints
   before the ECO: fast hold: worst -47.3 ps, total -688.8 ps over 41 endpoints
   before the ECO: 1267 slew violators at the loaded corners

The repair and two rounds of the endpoint hold step (98 endpoints, 159 delay cells, then
3) left setup at -60.9 ps on 30 endpoints and hold met at both corners in the repair's
own view. The repair touched 7,628 nets.

Its route stopped twice at the end of the detailed route, on the trunk's net::

   Error: clock_trunk_0_out 6 pin not visited #guides = 68
   [ERROR DRT-0206] checkConnectivity error.

The trunk's net had been given guides again, held to M6 and M7 like every clock net of
the stage, and they did not reach the pin of one register group's head. Freezing the
tree's cells before the repair did not change that. The stage now lets the clock nets
that it routes again use every signal layer. That version was stopped in its first
pass to leave the machine to the sign-off run, so it is untried. The final stage and
the sign-off run of run T8 read the detailed route's database as it was, without the
ECO's repairs.

Sign-off
--------

The whole sign-off run read the final stage's database made from the detailed route
(the ECO was not run to its end) with the views of run P6. It failed these checks::

   fail setup/func/SS: -0.11519 ns (at least 0), u_offset_allocator.active_context[4] to row[47]; 159 of 17166 endpoints miss
   fail hold/func/SS: -0.10024 ns (at least 0), g_station_a[2].u_spine_station/data_out[8] to u_offset_allocator.held_dest[44]; 54 miss
   fail hold/func/FF: -0.047338 ns (at least 0), u_context_command.command_state[2] to u_root_clock.close_pause; 41 miss
   fail slew/func/SS: 1114 pins over; worst hold_endpoint_101922229/A 1.036 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.08742 ns (at most 0.0588)
   fail opens: 11 of 41876 signal nets open: clock_trunk_0_out (clock_trunk_0/Y on M1 at 5.330 147.384 um does not reach clock_centre/A), ...
   fail pins: 32 supply pins are on no net of their kind (global_connect ties cells that were added late): clock_trunk_0/VDD, ...

Two of them are faults of the flow, found here for the first time:

* Eleven of the tree's nets are open. The clock routing stage routes the tree before
  any signal, but the register groups' heads on those nets were still free, and the
  legalizations of the later stages moved 38 cells named ``clock_*`` between the clock
  routing stage's database and the detailed route's, the head of station B of column
  2 among them. The detailed router kept the tree's wires as they were and reported no
  marker. The clock tree stage now freezes the heads with the tree's buffers.
* The tree's buffers had no supply net. They are marked do-not-touch from the clock
  tree stage on, and ``global_connect`` skips such cells (ODB-0383). The final stage
  now lifts the mark around it. The final stage run again with that change on the
  same routed database passed the grid check (``--only ir,grid,parasitics``, its own
  output folder).

The slew and hold misses gather on the endpoint hold cells behind the open tree nets
and on the paths that the ECO's repair had mended in its own view. The routed taps
arrived at 225.1 ps at SS with a spread of 18.9 ps (``doc/tap_arrivals.rst``), the west
columns about 17 ps before the east ones, on a tree with open nets, so these figures
are not those of a whole tree.

The run's static drop check could not count the current of the 16 tree buffers, so it
gave no figure. The run of the grid, drop and parasitics checks alone, on the final
stage's database with the supply fix, gave::

   pass drop/VDD: 1.4797 % (at most 2), 10.4 mV at u_offset_allocator.u_counter_ram_1.u_macro (237.46, 162.96)
   pass drop/VSS: 1.2337 % (at most 2), 8.64 mV at u_offset_allocator.u_counter_ram_1.u_macro (237.46, 162.96)

.. list-table::
   :header-rows: 1

   * - Top figure, sign-off
     - T5
     - T8 (without the ECO)
   * - Setup at SS
     - -88.6 ps, 36 endpoints
     - -115.2 ps, 159 endpoints
   * - Hold at FF
     - -36.9 ps, 421 endpoints
     - -47.3 ps, 41 endpoints
   * - Slew at SS, pins over 320 ps
     - 1,139
     - 1,114
   * - Port skew at SS
     - 114.6 ps
     - 87.4 ps
   * - Static drop, VDD and VSS
     - 6.28% and 5.18%
     - 1.48% and 1.23%
   * - Detailed route
     - 0 markers after 28 passes
     - 0 markers after 17 passes, 38 min

DRC passed (the deck on 337 of the die's 1,682 windows), and the levels check found the
partition's sign-off run (run P6) passing. The record check failed against run T5's
figures in ``runs/signoff.csv``, which were not written again.

Not done
--------

* The ECO with clock nets on every layer was stopped in its first pass, so it is untried.
* The frozen heads of the clock tree stage have not been through a run.
* The run started from the partition's clock tree stage views; a clean ``make`` places
  the top on the final views and would give other figures.
* Flat timing and the flat clock check stopped on run T8's sign-off parasitics, as they
  should on a tree with open nets::

     FAIL SS func: the session did not complete: Error: session.tcl, 18 11 loaded nets have no parasitics, such as partial:clock_column_1/Y

  Their last figures remain those of runs P4 and T5.

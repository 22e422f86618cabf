T6: the H-tree routed first, and a grid from the current budget
================================================================

Run T6 rebuilds the top from synthesis on the abstract of run P5, whose pins moved with
its M5 straps. It changes three things against run T5: the H-tree, the supply grid and
the repair on the routed database. Placement, scan, the register groups and the hold
stages are those of run T5.

The runs' partition views were written from run P5's routed database before its ECO,
with that database's extraction, so that the top could start while the partition's
ECO ran. Its pins and blockages are the same as the final partition's, and its timing
differs by the ECO's 98 hold buffers. Sign-off of the top reads the views of the final
partition. A clean ``make`` writes the views from the final partition first, and would
place the top again.

The tree
--------

Run T5's west taps arrived 32 ps after the east ones. Its trunk ran east along the spine
centre line, which the west half of the first branch level also used. Both carried the
doubled rule, so where they met the global router moved one of them: ``clock_centre``
had 94.6 um of its route below M6, ``clock_column_2`` ran its drop on M3, and the stage
of ``clock_pair_west`` took 107.9 ps at SS against 76.2 ps for ``clock_pair_east``. The
cause was the layout of the nets, not their length or load: both pair nets had about
148 um of M6 and the same two loads.

The tree of run T6 gives each level a line of its own and routes it before any signal:

* the trunk runs in the gap of the M6 straps north of the centre line, in one segment;
* the first branch level runs on the centre line, and the second level with the column
  buffers in the gap south of it;
* each drop runs in the middle of a gap between M7 straps;
* trunk, branches and drops take a rule of 0.16 um width and 0.08 um spacing;
* the clock routing stage routes the 17 tree nets alone, every other net set aside.

The clock routing stage's report (lengths in um)::

   net                 total     M6      M7
   clock_trunk_0_out   291.8   281.9     7.2
   clock_centre_out    292.4   283.3     7.0
   clock_pair_west_out 148.0   145.3     0.0
   clock_pair_east_out 146.9   142.8     0.0
   clock_column_0_out   74.5     0.0    74.0
   clock_column_3_out   74.9     0.2    73.2

   taps at SS on the tree's extracted wires: mean 275.4 ps, spread 4.2 ps

.. list-table::
   :header-rows: 1

   * - Tap arrivals at SS
     - T5
     - T6
   * - Placement estimate, clock tree stage
     - 305.8 ps
     - 341.8 ps, spread 3.0 ps
   * - Tree's own extracted wires, clock routing stage
     - 
     - 275.4 ps, spread 4.2 ps
   * - Routed top, final stage
     - 368.5 ps, spread 34.2 ps
     - not reached yet

The placement estimate takes every clock wire at the default M6 width, so it reads the
one long trunk segment 65 ps late. The global route stage now balances the register
groups with the tree's nets taken from the clock routing stage's extraction. After its
three passes the groups lay between 466 and 492 ps against a target of 481.6 ps.

The grid
--------

A breakdown of run T5's drop (``scripts/ir_breakdown.py``, on the sign-off run's current
table) gave, along the path of largest current:

.. list-table::
   :header-rows: 1

   * - Part of the path, VDD, run T5
     - to a partition pin (mV)
     - to the worst counter macro (mV)
   * - M9
     - 17.73
     - 1.70
   * - via M8-M9
     - 0.19
     - 0.51
   * - M8
     - 2.77
     - 13.08
   * - via M7-M8
     - 1.24
     - 0.56
   * - M7
     - 4.36
     - 12.31
   * - via M6-M7
     - 0.62
     - 3.48
   * - M6 (the partition's pin strap, or the spine's)
     - 6.53
     - 4.08
   * - M5, vias and M4 down to the macro
     - 
     - 8.38
   * - sum, against the analysis
     - 33.44 against 32.48
     - 44.10 against 43.97

The bumps fed one M9 strap of 1.6 um every 40 um, so M9 carried each bump's current
sideways, and M8 and M7 were as thin over the spine. The new grid takes 2 um straps
every 6 um on M8 and M9, M7 pairs every 5.4 um over the partitions, M6 and M7 straps
every 5.4 um over the counter macros, and feeds every M9 strap under a bump's pad.
Estimates with OpenROAD's drop analysis on run T5's placement gave 1.42% on VDD and
1.15% on VSS. A first proposal with 6 um M9 straps read 1.19% but breaks the rule
deck's 2 um width limit for M9.

Global route
------------

Global routing had no overflow, and the spine's worst cut on M4 and M6 was 57.6% after
the repair (run T5: 60.3%).

.. list-table::
   :header-rows: 1

   * - Global route stage
     - T5
     - T6
   * - Setup at SS after repair
     - -13.4 ps, 3 endpoints
     - +30.5 ps
   * - Hold at SS after repair
     - +8.3 ps
     - -19.2 ps, 33 endpoints
   * - Hold at FF after repair
     - -18.2 ps, 13 endpoints
     - -38.6 ps, 1,396 endpoints

Hold at FF got worse. The groups are balanced at SS, and their delay chains of RVT
BUFx2 cells shrink more at FF than the tree's SLVT buffers, so at FF the top's groups
and the stations drift apart. The hold repair at this stage found only 49 endpoints to
repair. Its own view of the tree has no wire on the tree's nets, since the global router
skips nets that already have wires, while the report reads the tree's extraction. The
ECO stage repairs hold on the extracted wires of the routed top.

Detailed route
--------------

Detailed routing at twelve threads converged far more slowly than run T5's, which ended
without a marker after 28 passes. It was stopped after 16 passes and 2 h 20 min, at 234
markers, when the session ended::

   T6:  34035, 7952, 5026, 3113, 2467, 2002, 1796, 1582, 1560, 1295, 967, 670, 569,
        397, 320, 234
   T5:  23350, 8687, 7063, 1957, 1139, 860, ...

From the tenth pass on, each pass took 9 to 16 minutes with its processor time equal to
its elapsed time, so one worker was left routing alone. Of the 967 markers after the
tenth pass, 939 lie between x 260 and 280 um, in two bands at y 130 to 137 um and 143 to
148 um, nearly all on M2 to M4 (end-of-line keep-outs, shorts and spacing). That square
is the counter logic south of counter macro 3. We read the database of the global route
stage to find what differs there from run T5:

* The tree's M6 lines cross the square: the trunk at y 146.8 um, which drops to the head
  of core group 3 at x 270.9 um, the centre line at y 139.1 um and the second level at
  y 132.1 um. The two marker bands lie on the trunk and the second level.
* The supply shapes on M2 to M4 in the square are the same as in run T5. The grids
  differ only on M5 and above.
* Cell density is alike: the densest 5 um bins of the square hold 83% and 65% of their
  area in run T6, and 93% and 72% in run T5.
* The counter macros' denser M5 straps did not starve the nets that cross the macro row.
  Along the row's middle line, the global route's guides used 19% of the free M5 tracks
  and 35% of the free M7 tracks (``flow/top/macro_row_crossings.tcl``).

No single change explains the stall. The square was already where run T5's last marker
cleared. Run T7 therefore lowers the demand there: global placement keeps the square at
half density, global routing leaves 40% of its M2 to M4 capacity to the detailed router,
and the counter macros' M5 straps return to run T5's pitch of 2.16 um.

Not done
--------

* The detailed route was stopped at 234 markers, so the ECO, the final stage, the
  assembled GDS, the sign-off run, flat timing and the flat clock check of run T6 were
  not done. The tap arrivals above come from the clock routing stage, with
  the signal nets not yet routed.
* The grid of run T6 was judged by an estimate only.
* The partition's own skew (119.3 ps at SS before its ECO) was not worked on, so the
  flat skew limit cannot be met by the top's tree alone.

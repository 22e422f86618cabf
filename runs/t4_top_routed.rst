T4: the top routed with its rows on track
=========================================

This run took ``chimbote_a2a`` from synthesis through scan, the H-tree, hold closure,
global and detailed routing to the final database and the assembled GDS, on the frozen
outline and with the partition views of run P4. The flow ran at four threads, detailed
routing at eight.

Rows on the M4 tracks
---------------------

Run T3 stopped in pin access because the partitions' M4 side pins lay off the top's M4
tracks. The floorplan stage now reads the side pins from the abstract and moves each row
of partitions to the first height where they meet the tracks (Chimbote-A2A floorplan,
section Row positions). The die is 576.72 x 281.07 um, with the south row at
y = 5.94 um, the north row at y = 179.28 um and a spine of 76.68 um.

Early partition views
---------------------

The top started while the partition was still being routed. Views written from the
placed partition carry its unbuffered clock net, and the top's placement then read
timing that meant nothing::

   wns max -2263.0
   worst slack min -1601.9

The placement was run again with views from the partition's global route, whose mean
register arrival was 246.0 ps at SS against 220.6 ps on the routed partition. Placement
is not sensitive to that difference. Every stage from scan on ran with the routed views.

Placement's congestion estimate
-------------------------------

The global route at the end of placement only feeds the spine-cut report, but it ran 50
extra iterations of about a minute each. Its overflow comes from the few nets that join
the edge strips to the spine, which the global route stage moves to the channels (run
T3). The estimate now stops after five extra iterations. The spine's worst cut is at
53.2% of its tracks on M4 and M6, against 60%.

Stale parasitics after the balance
----------------------------------

The global route stage balances the register groups again on the global route's
parasitics, by adding and removing delay buffers with database calls. The repair that
followed stopped::

   [ERROR EST-0104] inconsistent parasitics state

The estimator marks every net that such an edit touches, and in this release only its
own incremental update clears the marks, which the same check refuses to start. A
second full global route in the same session did not help. The timing and repair now
run in a session of their own (``flow/top/route_repair.tcl``), which reads the balanced
database and routes it again from the start.

Timing at global route
----------------------

On the global route the taps arrived at about 367 ps at SS, 74 ps later than the
placement estimate of the clock stage (292.3 ps), so the balance moved every group to
a target of 587.2 ps. Before repair the stage read::

   slow setup: worst -167.3 ps, total -2887.6 ps over 62 endpoints
   slow hold: worst -128.6 ps, total -929.2 ps over 18 endpoints
   fast setup: worst 45.8 ps, total 0.0 ps over 0 endpoints
   fast hold: worst -104.8 ps, total -18984.5 ps over 733 endpoints

Two causes stand out in the paths.

* The core groups east of the die centre hang off the centre node, whose head buffer
  (BUFx4) sits at the centre and drives up to 200 um of wire to the group. Its slew made
  the first delay buffer of ``core_6`` take 272 ps at SS (202 ps at FF), and the balance
  moved that group's arrival by 192 ps when it took out two delay buffers. The worst hold
  misses at both corners are station B registers of column 3 feeding the scan inputs of
  ``u_offset_allocator.prefix`` registers on that group (-128.6 ps at SS, -104.8 ps at FF).
* On the trial views from the partition's global route, the worst FF hold misses sat on
  crossings between a group that hangs off the trunk, whose delay is mostly BUFx2 delay
  buffers, and a station on an H-tree node, whose delay is mostly M6 and M7 wire. Balanced
  at SS, the first arrives at about half its SS delay at FF and the second at more than
  80% of it, so at FF ``core_1`` was clocked at 271 ps and ``g_station_b[0]`` at 464 ps
  (``prefix[479]`` to station B, -99.6 ps).

The stage's repair then left::

   after repair: slow setup: worst -31.3 ps, total -65.1 ps over 3 endpoints
   after repair: slow hold: worst -20.3 ps, total -40.9 ps over 4 endpoints
   after repair: fast hold: worst -15.8 ps, total -64.4 ps over 10 endpoints

The spine's worst cut on the global route is 64.1% of its M4 and M6 tracks, over the
60% planning limit, with no overflow. Run T5 gives far groups a stronger head.

Detailed routing
----------------

Pin access found every partition pin this time. Detailed routing at eight threads went
from 26,239 markers after the first pass to 257 after fifteen passes, in 65 minutes. By
then run T5, started from the same scan database with the fix above, had routed without
a marker, so this route was stopped and its database was not kept.

Not done
--------

* No final database, GDS or sign-off run was made from this run. Run T5 carries them.
* The group means after the balance still spread over 48 ps (578 to 626 ps), since a
  station group can only be delayed, and station B of column 1 arrives 39 ps late with
  no delay buffer to remove.

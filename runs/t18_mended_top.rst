T18: the top of the mended RTL, first stages
============================================

Run T18 builds the top with ``make top-views top-final`` from run P10's signed-off
partition, with the flow of commit acba82f. It is the first top of the RTL that mends
the stalled-port table access and the full-rate bank queue (Chimbote-A2A design review,
R3-1 to R3-3). The top's RTL is unchanged by the mends, so the top differs from run T14
only through the partition's views and the flow's thread counts. Every top session now
holds eight threads and every detailed route twelve, where they held four and twelve.

Progress
--------

The run started as soon as run P10's GDS was written, beside the partition's sign-off
run. It had finished its third ECO round and started the trunk stage when this record was
written, 2 hours 2 minutes in, and it stops with the work that lands here. The stages
it finished stay in its build, and ``make`` goes on from them where that build is kept,
since each stage depends on the content of its inputs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (minutes after the start)
     - Figures
   * - partition views, synthesis, floorplan, placement, scan, tree, hold
     - 14
     - taps at a mean of 340.4 ps at SS within 2.8 ps (run T17 339.5 ps within 2.8 ps)
   * - global route and route repair
     - 26
     - no overflow; after the repair setup +7.7 ps at SS and hold -16.0 ps at FF on
       8 endpoints, which the ECO rounds take up
   * - detailed route
     - 52
     - no routing marker
   * - first ECO round
     - 85
     - two route attempts, the first stopped on DRT-1231 after 12 minutes; after the
       round's route setup -148.8 ps on 663 endpoints and hold -21.8 ps at FF
   * - second ECO round
     - 103
     - after its route setup -37.9 ps on 20 endpoints, hold -15.5 ps at FF on 20
   * - third ECO round
     - 119
     - after its route setup -30.6 ps on 17 endpoints, hold -15.5 ps at FF on 5,
       10 slew violators

Run T13 reached its detailed route 56 minutes and its third ECO round 138 minutes
after its partition, so the new thread counts gave about 14% by the third round. The
route repair's lines, before and after it::

   slow setup: worst 106.6 ps, total 0.0 ps over 0 endpoints
   fast hold: worst -57.0 ps, total -17278.2 ps over 1349 endpoints
   after repair: slow setup: worst 7.7 ps, total 0.0 ps over 0 endpoints
   after repair: fast hold: worst -16.0 ps, total -111.3 ps over 8 endpoints

What was not run
----------------

* The trunk and tree stages, the fourth to seventh ECO rounds, the top's final stage
  and GDS, the hand-off, the top's sign-off run, the flat timing and clock scripts and
  the own checks on the mended design.
* The top's figures in the README therefore remain run T14's, before the mends.

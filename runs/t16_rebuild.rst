T16: both levels rebuilt from a fresh clone
============================================

Run T16 is ``make signoff`` on a fresh clone of commit bb84909 with an empty
``build/``, started at 14:42 on an otherwise idle machine. That commit changes only
comments in the clock tree, trunk and global route stages against run T14's flow, so
every stage ran again from synthesis. The run was stopped 5 hours 25 minutes in, while
the top's sign-off run was under way, so it is not a complete rebuild.

Result
------

Each database that the run wrote was compared with run T14's build, which holds run
T13's clean rebuild and run T14's last round and final stage. The partition's netlist,
DEF and parasitics and every top database listed below are the same byte for byte, up
to the top's final database, netlist and DEF. The SPEF differs only in its date line
and the GDS only in its date records. The hand-off's manifest lists the same checksums
apart from those dates and the two scripts with new comments.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (hours after the start)
     - Run T13 (hours after its start)
     - Against run T14's build
   * - partition GDS
     - 1:07
     - 1:01
     - same
   * - partition sign-off, ``SIGNOFF PASS`` with 27 passed
     - 1:19
     - not recorded
     - same verdict and figures
   * - top clock routing stage
     - 1:26
     - 1:16
     - same
   * - top detailed route
     - 2:09
     - 1:57
     - same
   * - top first ECO round, three route attempts
     - 3:04
     - 2:45
     - same
   * - top third ECO round
     - 3:43
     - 3:19
     - same
   * - top trunk stage and fourth round
     - 4:13
     - 3:47
     - same
   * - top fifth round
     - 4:30
     - 4:03
     - same
   * - top tree stage and sixth round
     - 5:01
     - 4:31
     - same
   * - top seventh round and final stage, with GDS and final timing
     - 5:16
     - run T14's, 25 minutes with the hand-off
     - same, setup +6.9 ps at SS and hold +5.5 ps at FF
   * - hand-off
     - 5:18
     - run T14's
     - same, apart from the two scripts whose comments changed

The partition's sign-off run wrote the same figures into ``runs/signoff.csv`` as run
T13's. Its verdict line::

    SIGNOFF PASS dispatch_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Time
----

The stages ran about 12% slower than in run T13 on the same machine. The first ECO
round's three route attempts took 14.7, 17.0 and 18.2 minutes, against 12.6, 15.3 and
15.6 minutes. With the seventh round that run T14 added, a clean rebuild now takes
about 6 hours 5 minutes at run T13's pace. This run reached the top's sign-off run 5 hours 24 minutes in, so at its pace the whole rebuild would take about 6 hours 30 minutes.

What was not run
----------------

* The top's sign-off run and the flat checks. The scan shift, four-state and target
  checks had started beside the sign-off run and were stopped with it.
* The top's sign-off verdict therefore rests on run T14's run on the same databases,
  not on a new sign-off run.

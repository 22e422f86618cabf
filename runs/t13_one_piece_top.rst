T13: the top built in one piece by the committed flow
=====================================================

Run T13 builds the top with ``make top-final`` from the committed flow, so that the
released top is one that ``make`` rebuilds. Run T12 was not. The flow is that of the
commit that carries this record.

Cause
-----

Run T12's routed database came from run T9 (flow of commit 963dfed). The ECO rounds of
commits 96ad2f3, dae42b6 and 6dcdb70 continued it, one round at a time. Meanwhile the
route repair and ECO scripts changed, which moved the signatures of the stages before
those rounds. The older databases were kept with make's ``-o`` option while each new
round ran, so ``make top-final`` on the committed files does not give run T12's top.
The clean rebuild of commit 23eef64 showed it: its route differs from run T9's, and its
top missed setup by 6.0 ps at SS on three endpoints of the ``tx4_ready`` port path.

First try
---------

A fresh clone of commit c0d146b took its ``build/`` from that clean rebuild. The
signatures reused synthesis, floorplan, placement, scan, the tree, hold, clock routing and the first
global route, whose inputs have not changed since commit 23eef64. Every stage from the
route repair on ran again, at four threads as always.

The route repair, the detailed route and the first four ECO rounds came out byte for
byte equal to the clean rebuild's (``5_3_eco.odb`` and ``5_7_eco.odb`` compared with
``cmp``). The flow repeats exactly, and the later script changes leave those stages as
they were.

The fifth round then stopped in its first minute. Its setup repair found one endpoint
at -0.3 ps and crashed on its first resize::

   [INFO RSZ-0094] Found 1 endpoints with setup violations.
          0* |   0 |   0 |   0 |   0 |   0 |  +0.0% |  -0.255 |  -0.3 |  -0.3 |  1 | u_partition_4/tx_ready
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

The same command resized cells without trouble in the first three rounds of this run
and in run T12's sixth round. Each of those rounds read a database that its balance
session had edited. The fourth and fifth rounds run without a balance, and the fourth
had no setup miss to repair. We tried the fifth round's repair in scratch sessions on
the same database:

.. list-table::
   :header-rows: 1

   * - Change to the repair
     - Result
   * - without threshold-voltage swaps
     - signal 11 in the same callback, from ``SizeUpMove``
   * - buffering, cloning and load splitting only
     - signal 11, from the critical-path swap that still runs
   * - setup repair before the slew repair
     - signal 11
   * - database read and written once more before the round
     - signal 11
   * - the groups balanced first (``ECO_BALANCE=1``)
     - no crash, 2 cells resized, the round runs to its placement

The nets on the ``tx4_ready`` path all have guides and wires in the database. Which net
the global router was missing was not found. The fifth round now balances the groups
first, the only change that served (commit 205a9b9).

Second try
----------

The machine of the first try was replaced, and its ``build/`` went with it. The second
try is therefore a clean rebuild. ``make signoff`` runs from a fresh clone of commit
205a9b9 with an empty ``build/`` and every layout stage at four threads. That commit also
runs the partition's sign-off beside the top's layout, and the checks of one level beside
the top's sign-off. Commit be3d924, which changes only the testbench and documents, was
pulled into the clone while the top was in routing, so the top's sign-off reads its
bench.

The partition took 2 hours 8 minutes to its GDS (18:13 to 20:21), against 64 minutes in
the clean rebuild of commit 23eef64. Its detailed route took 43 minutes and its ECO
stage 54. Its sign-off, beside the top's layout, says ``SIGNOFF PASS`` with run P6's
figures exactly::

   setup_slack_ns=0.024809 hold_slack_ns=0.000628 cell_area_um2=5299.3 power_mw=31.081
   SIGNOFF PASS dispatch_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top's synthesis ended at 20:26, its placement at 20:44, its clock tree at 20:53 and
its first global route at 21:11.

Result
------

The top's first detailed route took 67 minutes (21:31 to 22:38). The first ECO round
read its extraction at 22:42::

   before the ECO: slow setup: worst -239.8 ps, total -31370.4 ps over 382 endpoints
   before the ECO: fast hold: worst -4.8 ps, total -8.1 ps over 4 endpoints
   before the ECO: 1180 slew violators at the loaded corners
   hold round 2: slow setup: worst -224.3 ps, total -17078.4 ps over 285 endpoints
   hold round 2: fast hold: worst 5.3 ps, total 0.0 ps over 0 endpoints
   ECO: 6968 nets touched by the repair, 6282 of them lose their wires

Its first ECO route stopped on ``DRT-1231`` (no access point for
``u_offset_allocator.row[338]``), and the round went on to its second route of all nets,
as in the clean rebuild of commit 23eef64. When this record was written, at 23:35, that
route was running. The fifth round, where the first try crashed, had not been reached.

Not done
--------

* The net that the global router's callback missed was not found.
* The top's ECO rounds from the first round's second route on, its final stage, GDS,
  hand-off, sign-off and own checks in this try. The first round to run the new fifth
  round on a whole rebuild is therefore still to come, and so are the top's figures
  with the bench of commit be3d924 at gate level.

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

Third try
---------

The second try stopped with the session that ran it, in the first ECO round's second
route, and the machine was replaced again. The third try is again a clean rebuild.
``make signoff`` ran from a fresh clone of commit af0ffff at 00:01, with an empty
``build/``. Its flow is that of commit 205a9b9. Commit 12a45d3, which adds one check to
the testbench, was pulled into the clone before the partition's sign-off started, so both
sign-off runs read that bench.

This machine ran the flow about twice as fast as the last one, with nothing else beside
it for the first hour. The partition reached its GDS in 60 minutes (detailed route 22,
ECO stage 26), and its sign-off again says ``SIGNOFF PASS`` with run P6's figures
exactly::

   setup_slack_ns=0.024809 hold_slack_ns=0.000628 cell_area_um2=5299.3 power_mw=31.081
   SIGNOFF PASS dispatch_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The top's stages repeated those of the second try, at these times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Second try
     - Third try
   * - partition views to synthesis
     - 20:21 to 20:26
     - 01:01 to 01:03
   * - placement done
     - 20:44
     - 01:11
   * - clock tree done
     - 20:53
     - 01:13
   * - global route done
     - 21:31
     - 01:33
   * - first detailed route
     - 67 minutes
     - 25 minutes (0 violations)

The first ECO round read the same figures as in the second try (slow setup -239.8 ps
over 382 endpoints before it). Its route stopped twice on ``DRT-1231``, at
``u_offset_allocator.row[338]`` and then at ``u_offset_allocator.prefix[345]``, and passed on its third
attempt with the wires around both pins cleared. The three attempts took 43 minutes.
Later rounds took about 17 minutes each.

Result
------

Every round ran to its end, the fifth among them. Its balance resized two cells and its
setup repair then found five endpoints, resized them and routed 60 nets again without a
crash. The rounds' own extraction after each route read:

.. list-table::
   :header-rows: 1

   * - Round
     - Done at
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Slew violators
   * - first (after the first detailed route)
     - 02:46
     - -92.0
     - -23.1
     - 179
   * - second
     - 03:03
     - -102.2
     - +2.9
     - 87
   * - third
     - 03:20
     - -15.0
     - -14.6
     - 29
   * - trunk stage and fourth
     - 03:48
     - -0.3
     - -12.6
     - 22
   * - fifth, balanced first
     - 04:04
     - -3.9
     - +4.6
     - 1
   * - tree stage and sixth
     - 04:32
     - +5.9
     - +5.5
     - 0

The final stage, GDS and hand-off followed at 04:40. The top's sign-off, beside scan
shift, the four-state check and the target scripts, says
``SIGNOFF FAIL``, with 27 checks passed and the slack check failed::

   FAIL  slack        41 of 42 items passed, 167 s
         fail setup/func/SS: -0.014639 ns (at least 0), tx4_ready to u_partition_4/tx_ready; 8 of 17166 endpoints miss, by 0.05398 ns in all

The five worst are the ``tx*_ready`` inputs of ports 4, 0, 5, 1 and 6 (-14.6, -13.0,
-9.7, -5.5 and -5.1 ps). The sixth round's own timing had the same path at +5.9 ps.
Both reports require the data at the partition pin at 1340.1 ps, and the arrival differs
by 20.6 ps (1334.1 ps against 1354.7 ps), all of it in the clock that launches the input
budget. The SDC gives ``tx*_ready`` 590 ps from ``at_mean_arrival core_clk``, the register
nearest the mean arrival at every corner loaded. The ECO's sessions load the slow and
fast corners together and take ``g_station_b[0].u_spine_station/data_out[105]``, which
arrives at 610.6 ps at SS. The sign-off run loads one corner at a time and at SS takes
``u_offset_allocator.base[437]``, which arrives at 631.2 ps. The budget therefore ends
20.6 ps later in the sign-off run, and every port path timed from the mean moves by as
much. Only the ``tx*_ready`` paths, which carry the partition pin's hold buffers, had
less margin than that.

The fix belongs in the flow. Its repair sessions should time the port budgets from the
register that a slow-corner session picks, and check hold from the one a fast-corner
session picks, or keep 21 ps of setup margin on the paths that the mean times. A seventh
round on the routed database with that change then has five paths to mend.

The rest of the top's sign-off passes: hold +5.5 ps at FF, worst slew 318.9 ps at FF,
DRC and LVS clean, static drop 1.56% on VDD and 1.30% on VSS, and 26 of 30 mutants
caught (control 19 of 20), with the bench of commit 12a45d3 at gate level too. Scan
shift, the four-state check and the target scripts pass. The top's sign-off ended at
05:27, 5 hours 26 minutes after ``make signoff`` started. The partition's release run
(``--release``) on the same databases says ``SIGNOFF PASS`` with 29 checks passed,
lock and record among them.

Flat timing then passed (setup +4.4 ps at SS on the same ``tx4_ready`` path, hold +8.9 ps
at SS and +2.4 ps at FF in both modes), and the flat clock targets failed with an
insertion of 675.6 ps against 595 ps and a skew of 122.0 ps against 100 ps, the taps
within 14.9 ps. ``make signoff`` ended at 05:49, after 5 hours 48 minutes.

Not done
--------

* The net that the global router's callback missed in the first try was not found.
* No seventh round was run, so the top's setup miss on the ``tx*_ready`` paths stands.
* The hold table between neighbours, the Liberty check and the top's release run were
  not run on run T13's databases.

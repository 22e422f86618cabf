P11: the partition of the two-edge split, with hold cells and a spine hold budget
===================================================================================

Run P11 lays the partition out from synthesis after a third RTL mend: a token whose
ranks cannot take distinct banks now sets one or two ranks aside for its second request
edge, not only the last (Chimbote-A2A design review, R3-4 to R3-6). The run also aims at
the utilization that run P10 missed, at 54.62% against 54%. It uses the partition flow
at eight threads and its detailed routes at fourteen.

Cause of the area
-----------------

Run P10's hold repair had put 3,776 BUFx2 into the partition, 275.3 um2 or 2.2% of the
core. We traced each chain from its start. About 3,200 of them sat on the spine inputs,
four on each ``alloc_base`` bit and on most ``alloc_prefix`` and ``cfg_*`` bits, since
those pins had a hold budget of zero against the mean register arrival and their
registers arrive 24 ps after the reference register at FF. The chains also had up to
18 ps of hold slack to spare at FF after the clock tree stage::

   alloc_base[100] -> u_add.base[100]/D  hold7664 hold5415 hold7665 input3020 hold5416
   FF hold slack 20.9 ps, SS hold slack 74.6 ps (run P10, final, extracted)

Two changes followed.

* Hold repair may use the kit's RVT hold cells (HB1xp67 to HB4xp67). An HB4xp67 gives
  about 37 ps at FF in 0.10 um2, against 12 ps in 0.073 um2 for a BUFx2.
* The spine inputs get a hold input delay of 12 ps in both modes. The top registers
  that drive them are balanced to the partitions' mean arrival and have more than 30 ps
  of clock to output at FF (Chimbote-A2A specification, section Budgets). In runs P10
  and T18 flat timing left at least 20.9 ps of hold on every spine crossing.

The RTL mend itself added 3.3 um2 at synthesis (5,991.4 um2 with the macros, against
5,988.2 um2 for run P7). A synthesis with the ABC area script gave 5,907.3 um2, but after
placement it was only 29 um2 smaller than the speed script's, so the run keeps the speed
script.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run P10
     - Run P11
   * - Placement, area and setup
     - 6,543 um2, +55.8 ps
     - 6,554 um2, +55.9 ps
   * - Clock tree stage, hold cells inserted
     - 3,691 BUFx2
     - 1,077 HB and BUFx2 cells
   * - Clock tree stage, area and setup
     - 6,939 um2, +11.2 ps
     - 6,793 um2, +21.0 ps
   * - Global route, area, setup and hold
     - 6,944 um2, +11.9 ps, +6.4 ps
     - 6,800 um2, +27.1 ps, +8.1 ps
   * - ECO, setup and hold on the extraction
     - not recorded
     - +29.4 ps at SS, +6.1 ps at FF
   * - Hold cells in the final database
     - 3,776, 275.3 um2
     - 1,157, 118.1 um2
   * - Utilization (utilization script)
     - 54.62%
     - 53.49%
   * - Registers' spread at SS in the slow view
     - 71.8 ps (179.6 to 251.4 ps, mean 220.5 ps)
     - 66.4 ps (175.8 to 242.3 ps, mean 205.2 ps)

The stages took 52 s for the tree, 141 s for global route, 909 s for detailed route and
1,257 s for the ECO, beside the top probe of the new top flow.

Sign-off
--------

The first whole sign-off run passed 26 checks and failed slack on hold in shift::

   FAIL  slack        33 of 36 items passed, 250 s
         fail hold/shift/FF: -0.009809 ns (at least 0), cfg_context[5] to u_egress.active_context[5]$_DFF_P_/D; 103 of 11744 endpoints miss, by 0.412 ns in all

The shift SDC still gave the spine inputs a hold input delay of zero, while hold repair
had used the functional mode's 12 ps. The same top registers drive those pins on the same
tree in both modes, so the shift SDC now gives them 12 ps as well, and the layout was
left as it was. The second whole run (5 jobs, 19 minutes beside the top's run) says
``SIGNOFF PASS``::

   SIGNOFF PASS dispatch_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run P10
     - Run P11
   * - Whole sign-off run
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 27 passed
   * - Setup at SS, hold at FF
     - +20.1 ps, +3.4 ps
     - +15.7 ps, +2.2 ps
   * - Port registers' skew, clock-pin slew at TT
     - 25.1 ps, 40.1 ps
     - 28.7 ps, 42.0 ps
   * - Static drop, VDD and VSS
     - 0.370%, 0.356%
     - 0.37%, 0.36%
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20, the same survivors

What is still open
------------------

* The registers' spread in the slow view is 66.4 ps against the 60 ps that the flat
  skew budget leaves the partition (Chimbote-A2A specification, section Budgets).
* The 12 ps spine budget holds only where the top's registers arrive with the
  partitions'. The top's hold repair and its sign-off time the rest against the view.

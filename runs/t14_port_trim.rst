T14: port paths trimmed against the sign-off budgets
====================================================

Run T14 continues run T13's routed top with one more ECO round, the port-path trim.
The partition is run P6's, unchanged. The flow is that of the commit that carries this
record, and every earlier stage is run T13's, reused by its signatures.

Cause
-----

Run T13's top missed setup at SS on the eight ``tx*_ready`` inputs, by up to 14.6 ps
(``u_partition_4/tx_ready``), while the flow's last round read +5.9 ps on the same path.
The constraints count each port budget from ``at_mean_arrival core_clk``, the register
nearest the mean clock arrival over the corners that are loaded. Sign-off loads one corner
at a time, and at SS it takes ``u_offset_allocator.base[437]``. The ECO sessions load slow
and fast together and take a spine station register that arrives 20.6 ps earlier at SS.
Their budgets therefore ended 20.6 ps before sign-off's.

The paths themselves are short. From the port to the partition pin they run through the
input buffer, the port buffer and two hold cells, 133.5 ps at SS in all, and the two hold
cells are 84 ps of it. The hold cells were placed for the partition pins' 18 ps hold
margin, against the compromise register at FF.

Fix
---

A new round, ``flow/top/eco_ports.tcl`` (the seventh, after the sixth round's route), reads
the budgets as sign-off does:

* Two sessions of one corner each (``flow/top/port_references.tcl``) read the round's
  extraction and the constraints, and write the register that each picks and the worst
  port-path slack that each reads.
* The trim session loads both corners and reads the constraints with every budget counted
  from the slow session's register. OpenSTA keeps one reference pin for a port's input
  delay, so the early budgets count from that register too. The session checks that it
  reads setup at SS on the port paths as the slow session did, within 0.5 ps, and takes
  the difference at FF from the fast session as an offset on hold.
* Each port path under 5 ps of setup at SS gets faster cells along it, one swap at a time,
  among the hold cells and buffers with a single load. Each step takes the swap that
  leaves the larger of the two shortfalls smallest, against 5 ps of setup at SS and 8 ps
  of hold at FF with the fast session's register.
* The round then legalizes and routes only the touched nets, as the other rounds do.

The check of the two-corner session was seen to fail once, in a scratch session on run
T13's final database and its parasitics. Read with the constraints as they stand, the
session found -13.4 ps of setup at SS on the port paths, where the slow session read
-14.6 ps, and it stopped::

   Error: port references: the two-corner session reads -13.4 ps where the slow session read -14.6 ps

With the budgets counted from the slow session's register it read -14.6 ps, and hold at FF
17.2 ps lower than the fast session (-5.4 ps against 11.8 ps), since that register arrives
later at FF too.

Result
------

The round ran on run T13's routed database (``eco6/5_10_eco.odb``) from 06:27 to 06:43,
at four threads. Both one-corner sessions picked the registers that sign-off picks,
``u_offset_allocator.base[437]`` at SS and ``g_station_b[0].u_spine_station/data_out[111]``
at FF. The trim found the eight ``tx*_ready`` paths and swapped one cell on each. A second
run of the round on the same database gave the same swaps. From ``port_trim.txt``, with
hold at FF read against the fast session's register:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS before (ps)
     - Hold at FF before (ps)
     - Swap
     - Setup at SS after (ps)
     - Hold at FF after (ps)
   * - ``u_partition_4/tx_ready``
     - -14.6
     - +25.5
     - HB2xp67 to BUFx4 (SLVT)
     - +13.8
     - +16.6
   * - ``u_partition_0/tx_ready``
     - -13.0
     - +23.8
     - HB2xp67 to BUFx4 (SLVT)
     - +15.4
     - +14.9
   * - ``u_partition_5/tx_ready``
     - -9.7
     - +20.4
     - HB2xp67 to BUFx4 (LVT)
     - +13.6
     - +12.8
   * - ``u_partition_1/tx_ready``
     - -5.5
     - +16.3
     - HB2xp67 to BUFx4 (LVT)
     - +16.5
     - +9.9
   * - ``u_partition_6/tx_ready``
     - -5.1
     - +16.5
     - HB2xp67 to BUFx4 (LVT)
     - +16.5
     - +10.2
   * - ``u_partition_7/tx_ready``
     - -3.2
     - +14.1
     - HB1xp67 to BUFx3 (SLVT)
     - +8.0
     - +10.9
   * - ``u_partition_2/tx_ready``
     - -2.2
     - +14.0
     - HB1xp67 to BUFx3 (SLVT)
     - +8.8
     - +10.9
   * - ``u_partition_3/tx_ready``
     - -0.6
     - +11.8
     - HB1xp67 to BUFx3 (LVT)
     - +6.6
     - +9.6

Legalizing moved no cell. The 16 touched nets lost their wires, and the route of only
those nets ended with no violation and no pin without access. The final stage, GDS,
tap table and hand-off followed by 06:52, and the final timing, one corner a session,
read::

   corner slow
   worst slack max 6.9
   worst slack min 8.9
   corner fast
   worst slack max 238.7
   worst slack min 5.5

The top's sign-off run (06:52 to 07:38, 8 jobs) says ``SIGNOFF PASS``::

   PASS  slack        42 of 42 items passed, 322 s
   setup/func/SS 0.006868 ns (at least 0), tx3_ready to u_partition_3/tx_ready
   SIGNOFF PASS chimbote_a2a: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (top sign-off)
     - Run T13
     - Run T14
   * - setup at SS
     - -14.6 ps, 8 endpoints, -54.0 ps in all
     - +6.9 ps
   * - hold at FF
     - +5.5 ps
     - +5.5 ps
   * - worst slew pin
     - 318.9 ps at FF
     - 318.9 ps at FF
   * - static drop, VDD and VSS
     - 1.56% and 1.30%
     - 1.56% and 1.30%
   * - port registers' clock skew
     - 32.6 ps
     - 32.6 ps
   * - cell area
     - 5,427.4 um2
     - 5,427.6 um2
   * - DRC, LVS
     - clean
     - clean
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - verdict
     - ``SIGNOFF FAIL``, 27 passed
     - ``SIGNOFF PASS``, 29 passed

The checks of one level beside it pass on the final databases: scan shift through all
eleven chains, the four-state check, utilization 53.82%, channels 4.97 to 10.15 um, SLVT
share 18.09% at the top and 9.05% flat, hold buffers 6.09% at the top and 5.17% flat, and
idle power 7.857 mW against 101.140 mW at full load (7.77%). The Liberty check of the
hand-off passes at SS, TT and FF, with setup within 6.1 ps and hold within 34.5 ps of flat
timing.

Flat timing across both levels, with the partition's netlist and the sign-off runs'
parasitics, passes: setup +9.4 ps at SS (+4.4 ps in run T13), hold +8.9 ps at SS and
+2.4 ps at FF in both modes. The flat clock reads as in run T13, since the round leaves
the tree alone::

   core_clk   49021     675.6  122.0   199.3  u_offset_allocator.row[427]$_SDFFE_PP0P_/CLK
   CLOCK TARGETS FAIL: insertion 675.6 ps (<= 595), skew 122.0 ps (<= 100), taps 14.9 ps (<= 20)

The top's release run (``--release``, 07:39 to 08:16 beside the flat checks,
8 jobs) on the same databases says::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS chimbote_a2a: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's release run of run T13 had said ``SIGNOFF PASS`` with 29 checks passed on
the same partition databases.

Not done
--------

* Run T14 is not a rebuild in one piece. Its stages up to the sixth round are run T13's,
  made by ``make signoff`` from a fresh clone, and this round ran on that build. A fresh
  clone of commit 33f65de, pointed at that build, computes every stage signature equal to
  the build's own (``make -n top-final handoff`` into a copy of ``build/signatures``, then
  ``diff``). Its stages are therefore the ones that ``make`` on this commit reuses. The
  rebuild in one piece of this commit, about six hours, has not been run.
* The trim judges hold at FF through an offset of -17.2 ps, the difference between the
  worst port-path hold of the two-corner session and that of the fast session. It equals
  the two reference registers' difference of arrival at FF only when the same path is
  worst in both, which was not checked.
* The flat clock's insertion and skew stay open, in the pending list.

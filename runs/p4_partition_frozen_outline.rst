P4: partition at the frozen outline
===================================

This run built ``dispatch_partition`` from synthesis to GDS at the frozen core of
133.056 x 95.58 um and ran the sign-off command whole on it. It also carries three fixes
for the misses of run P3. The flow ran at four threads, detailed routing at eight.

Fixes from run P3
-----------------

* IR drop. The worst drop of run P3 (0.551%) sat on the table in the north-west
  corner. The drop analysis feeds each macro's current in at its centre, and with M5
  straps 2.7 um apart the table's thin M4 pins carried it 1.4 um sideways. The macro
  grids now put an M5 strap every 1.35 um over each SRAM.
* Clock-pin slew at TT. The 47 free-running registers hung behind one buffer, since
  the tree builder builds nothing below the free-running branch's buffer. After the
  tree is built, the clock stage splits those sinks by height into groups of at most
  twelve and gives each group its own BUFx12f leaf buffer. On the clock stage's database this took
  the worst free-running sink from 76 to 50 ps at SS, for 14.5 ps more arrival.
* Slew. The repair at global route now aims 10% inside the 320 ps limit, so routing
  detours no longer push a pin over it.

Results
-------

Detailed routing took 23 minutes::

   [INFO DRT-0199]   Number of violations = 11273.
   [INFO DRT-0199]   Number of violations = 1225.
   [INFO DRT-0199]   Number of violations = 652.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 0.

The sign-off run passed 23 checks and failed four. Two of the failures only ask for the
pending rows of the fixed misses to be removed, and one asks for the recorded areas of
the older outline to be updated::

   fail drop/VDD: 0.502 % (at most 0.5), 3.51 mV at delaybuf_7_core_clk (83.376, 62.91)
   fail hold/func/FF: -0.002724 ns (at least 0), cfg_valid to u_registers.access_request$_DFF_P_/D; 2 of 11636 endpoints miss
   pass slew/func/TT: 53.55 ps (at most 60), busy$_SDFF_PP0_/CLK; 0 of 5448 pins over
   pass slew/func/SS: 0 pins over; worst _42655_/A 0.2627 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - P3
     - P4
   * - Core (um)
     - 135.648 x 97.2
     - 133.056 x 95.58
   * - Setup WNS at SS (ps, sign-off)
     - +17.0
     - +12.9
   * - Hold WNS at FF (ps, sign-off)
     - +1.1
     - -2.7 on 2 endpoints
   * - Static IR drop, VDD and VSS
     - 0.551% and 0.549%
     - 0.502% and 0.48%
   * - Worst clock-pin slew at TT (ps)
     - 80.6, 45 pins over 60
     - 53.6
   * - Pins over the 320 ps slew limit at SS
     - 14, up to 327.4 ps
     - none, worst 262.7 ps
   * - Standard-cell area (um2)
     - 5,301.1
     - 5,289.6
   * - Detailed-route time
     - 55 minutes
     - 23 minutes

The first sign-off run stopped its equivalence, size and gate-level checks because the
final target had not copied the synthesized netlist to ``build/partition/synth/1_synth.v``.
The target now makes that copy, and the second run, which the figures above come from,
passed those checks.

Not done
--------

* The drop on VDD is 0.002% over the partition's 0.5% share, at a clock buffer in the
  core, away from the SRAMs. No further change to the grid was tried.
* The two hold misses at FF are on the register bus input ``cfg_valid``. No ECO on the
  routed database has been run.

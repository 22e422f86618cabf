P5: denser M5 straps and the partition's ECO
============================================

Run P4 missed two items of the partition's sign-off run. Its static drop on VDD was
0.502% against the 0.5% share, at a clock delay buffer in the partition's centre, and
hold at FF missed by 2.7 ps on two endpoints of ``cfg_valid``. Run P5 changes the M5
strap pitch and adds the ECO stage on the routed database. The RTL, the outline and
every other setting are those of run P4.

Cause and fix
-------------

A breakdown of run P4's drop along its worst path (``scripts/ir_breakdown.py`` on the
sign-off run's current table) put 2.57 mV of the 3.51 mV in the M2 rail that runs to
the nearest M2 to M5 via stack. The stacks on that row end at a bank macro's edge, so
the buffer is fed from one side only. Closer M5 straps shorten that run. An estimate
with OpenROAD's own drop analysis on run P4's database, the grid rebuilt at each pitch,
gave:

.. list-table::
   :header-rows: 1

   * - M5 strap pitch
     - VDD (estimate)
     - VSS (estimate)
   * - 5.4 um (run P4)
     - 0.50%
     - 0.48%
   * - 4.86 um
     - 0.41%
     - 0.50%
   * - 4.32 um
     - 0.37%
     - 0.36%

We took 4.32 um. The partition's M5 pins sit between the straps, so the pins moved with
them, and the top is rebuilt from synthesis on the new abstract.

The hold miss came from the partition's own repair at the clock tree stage, which met
its 8 ps margin on placement estimates and lost it on the routed wires. The ECO stage
(``flow/partition/eco.tcl``) repairs slew, setup and hold on the extracted parasitics
of the routed partition. Its extraction runs in a session of its own, because OpenRCX
rewrites the wires that it extracts and the router then read them with zero-length
segments (run T5E).

Run
---

Detailed routing ended without a marker after seven passes (11,200, 1,455, 881, 19, 2,
2, 0), in 46 minutes at eight threads on a machine loaded to about 20.

The ECO found 108 hold endpoints under its margin and inserted 98 hold buffers and one
slew buffer. Its first attempt routed the 2,052 touched nets around the others' wires
and stopped in the third pass::

   [ERROR DRT-1231] Pin u_lookup.entries\[1\]$_SDFFE_PP0P_/D does not have access point

The same error had stopped a trial on run P4's database, on a net that the repair had
not touched, and a ``pin_access`` ahead of the route did not help. The stage now removes
every wire and routes the whole partition again from its guides, fresh ones for the
touched nets and those of the global route stage for the rest. That route ended without
a marker after five passes (11,328, 1,508, 787, 18, 0); the stage took 34 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - P4
     - P5 before the ECO
     - P5 after the ECO
   * - Setup at SS, stage's own timing
     - 
     - +20.8 ps
     - +20.2 ps
   * - Hold at FF, stage's own timing
     - 
     - -7.0 ps
     - +3.8 ps
   * - Setup, sign-off
     - +12.9 ps
     - 
     - +24.7 ps
   * - Hold, sign-off (worst of SS and FF)
     - -2.7 ps at FF
     - 
     - +7.1 ps
   * - Static drop, VDD, sign-off
     - 0.502%
     - 
     - 0.370% (2.59 mV)
   * - Utilization (utilization script)
     - 53.75%
     - 
     - 53.82%

Sign-off
--------

The whole sign-off run took 25 minutes at four jobs beside the top's detailed route.
Every check passed except slack and ir, and those failed only because their pending
rows had nothing left to excuse::

   fail pending/*: nothing fails under the pending row dispatch_partition:slack: remove the row
   fail pending/*: nothing fails under the pending row dispatch_partition:ir: remove the row

The rows were removed and the whole run repeated, at four jobs in 24 minutes. It said
``SIGNOFF PASS dispatch_partition: 29 passed``, with the record check comparing the
first run's figures::

   pass setup/func/SS: 0.024723 ns (at least 0), scan_lockup_0/Q to scan_out[0]
   pass hold/func/FF: 0.007138 ns (at least 0), u_add.write_offset[13]$_SDFF_PP0_/QN to u_coalescer.g_ram[0].u_bank.u_macro/wdata_in
   pass port_skew/func/SS/core_clk: 0.058567 ns (at most 0.0588)
   pass slew/func/TT: 48.455 ps (at most 60)
   pass drop/VDD: 0.37014 % (at most 0.5), 2.59 mV at u_lookup.g_copy[3].u_table.u_macro
   pass drop/VSS: 0.356 % (at most 0.5)

The port skew passes with 0.2 ps to spare. A third whole run with the release bars
(``--release``, its own output folder) said the same::

   SIGNOFF PASS dispatch_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not done
--------

* The partition's own clock skew (113.7 ps at SS in run P4's view, against the 60 ps
  that the flat budget leaves it) was not worked on in this run.

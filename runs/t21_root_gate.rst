T21: an SLVT root gate
======================

Run T21 takes run T20's top, on run P11's partition, from the tree stage on with the
flow of commit 8aa7e94. Every stage before it is run T20's, since no input of those
stages changed. The aim is the flat clock's insertion, 636.7 ps against 595 ps in run
T20.

Cause
-----

The latest sinks of run T20 were the counter macros at up to 636.7 ps, the top's
allocator registers at up to 627.7 ps and the partitions' registers at up to 616.9 ps,
all at SS with OCV. Every one of them passes the root gate, and the expanded clock path
of run T20 at SS shows that the gate was the slowest cell ahead of the trunk::

      Cap   Slew  Delay   Time   Description
      4.9   28.3   10.8   10.8 ^ clk (in)
      3.5   56.2   45.0   55.8 ^ u_root_clock.u_root_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
     22.8   21.5   24.4   81.2 ^ clock_trunk_0/Y (BUFx12f_ASAP7_75t_SL)
     45.0   45.7   26.8  131.9 ^ clock_trunk_1/Y (BUFx12f_ASAP7_75t_SL)
     65.7   75.1   36.4  219.6 ^ clock_centre/Y (BUFx12f_ASAP7_75t_SL)

The clock gate wrapper of the RTL names an RVT ICGx1, and the top's flow kept it, while
the partition's flow gives its own root gate an SLVT ICGx4. Swapped in a trial session
on run T20's final database, the SLVT ICGx1 brought the tap of partition 6 from 349.6 ps
to 330.9 ps at SS, the SLVT ICGx2 to 322.9 ps. The ICGx2 is one site wider, and its
nets would be routed again.

Fix
---

The tree stage swaps the root gate for the SLVT ICGx1, which has the same footprint and
pins, so no wire moves. The gate now takes 27.6 ps at SS in place of 45.0 ps. The taps
and every gated group come earlier by the same amount, and the sixth round's balance
took one delay buffer out of the free-running group, which does not pass the gate::

   target 531.9 ps at SS (taps 326.7 ps and the partition's 205.2 ps)
   target 382.3 ps at FF (taps 239.7 ps and the partition's 142.6 ps)
   free               14     566.5     361.5      24      -1

The sixth round's hold repair put 3 delay cells on endpoints under 5 ps at FF, which
brought hold at FF from +3.0 ps to +6.7 ps. The seventh round trimmed
``tx4_ready`` and ``tx5_ready`` to 13.3 ps and 16.2 ps at SS.

Sign-off and own checks
-----------------------

The top's whole sign-off run (10 jobs, 37 minutes) says::

   SIGNOFF PASS chimbote_a2a: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

with setup +2.1 ps at SS and hold +6.7 ps at FF, the ``txP_ready`` port paths at
+13.3 ps at SS and +16.5 ps at FF, port skew 14.6 ps, clock-pin slew 39.9 ps at TT,
static drop 1.57% on VDD, equivalence with the swapped gate, and 26 of 30 mutants and
18 of 20 control mutants caught.

The scan shift simulation passes through all eleven chains, every target script passes
(SLVT 20.68% of the top's cells, hold buffers 3.92% of its cell area, idle power 7.77% of
full load), and the Liberty check of the hand-off views passes at SS, TT and FF.

Flat timing passes as in run T20, and the ``txP_ready`` paths into the partitions'
clock gate enables keep 10.3 ps at SS::

   corner mode   setup WNS   setup TNS   fail  hold WNS   hold TNS   fail
   SS     func         2.1         0.0      0      13.6        0.0      0
   SS     shift      838.1         0.0      0      13.6        0.0      0
   FF     func           -           -      -       6.1        0.0      0
   FF     shift          -           -      -       6.1        0.0      0
   FLAT TIMING PASS

The flat clock's insertion falls by 18.7 ps and still misses::

     top       sinks from  550.6 to  609.0
     partition sinks from  551.9 to  598.2
     macro     sinks from  568.5 to  618.0
   CLOCK TARGETS FAIL: insertion 618.0 ps (<= 595), skew 67.4 ps (<= 100), taps 7.9 ps (<= 20)

.. list-table::
   :header-rows: 1

   * - Check
     - Run T20
     - Run T21
   * - root gate at SS
     - 45.0 ps (RVT ICGx1)
     - 27.6 ps (SLVT ICGx1)
   * - taps at SS, TT and FF (mean)
     - 343.7, 278.1, 245.2 ps
     - 326.7, 268.5, 239.7 ps
   * - flat insertion
     - 636.7 ps
     - 618.0 ps
   * - latest partition, top and macro sinks
     - 616.9, 627.7, 636.7 ps
     - 598.2, 609.0, 618.0 ps
   * - flat skew and taps
     - 67.4 and 7.9 ps
     - 67.4 and 7.9 ps
   * - top sign-off
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 28 passed
   * - flat setup at SS, ``txP_ready`` paths
     - +2.1 ps, +6.0 ps
     - +2.1 ps, +10.3 ps

What failed or went unchecked
-----------------------------

* The flat clock's insertion misses by 23.0 ps and stands in ``signoff/pending``. The
  partitions' registers now miss by 3.2 ps, the top's allocator registers by 14.0 ps and
  the counter macros, which hang below the allocator's register tree, by 23.0 ps. The
  top's groups are balanced to the partitions' mean register arrival, and the
  allocator's groups (``core_1`` to ``core_4``) come out 12 to 20 ps after it at SS and
  26 to 42 ps before it at FF.
* The SLVT ICGx2, 8 ps faster again in the trial, was not tried.

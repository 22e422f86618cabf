P7 to P10: the partition of the mended RTL
==========================================

Runs P7 to P10 lay out the partition again after two RTL mends made after the freeze:
table accesses that no longer wait for a stalled egress, and split tokens that keep a
full-rate port at one record every second cycle when one bank's read queue closes a
region for every rank of a token (Chimbote-A2A design review, R3-1 to R3-3). Run P7
starts from synthesis. Runs P8 to P10 change only the tree stage and start from run
P7's placement. All four use the partition flow at eight threads and its detailed
routes at fourteen.

Run P7
------

Synthesis grew from 36,141 cells (5,906.1 um2 with the macros) to 36,797 (5,983.4
um2). The held row addresses of the repeated first read and the set-aside rank's
registers add 58 flops, and the split token's assignment logic most of the rest. The
routed partition met setup and hold and passed 26 of 27 checks of its whole sign-off
run. It failed the clock checks::

   FAIL  clocks       7 of 10 items passed, 503 s
         fail port_skew/func/SS/core_clk: 0.060466 ns (at most 0.0588), u_registers.access_index[0]$_DFF_P_/CLK at 0.3069, mean 0.2464; 19 of 1069 port registers over
         fail slew/func/TT: 78.807 ps (at most 60), u_registers.access_index[0]$_DFF_P_/CLK; 33 of 5486 pins over

The tree builder had put a delay buffer (``delaybuf_0_core_clk``, BUFx24) on the
free-running branch to balance it against the gated registers. The leaf split that
follows the tree builder saw that buffer as one sink of the branch net, put it behind
a leaf buffer with eleven registers, and left its own net alone. That BUFx24 then drove
35 of the ``cfg_*`` pin registers over 63 um, with 78.8 ps of clock-pin slew at TT,
and the extra leaf stage above it made them about 60 ps later than the mean.

The partition also lands at 54.73% of its core, against the 54% at which the outline
was fixed, where run P6 stood at 53.82% (utilization script). The mends' 77 um2 at
synthesis grew to about 116 um2 of logic after routing.

Runs P8 to P10
--------------

Each run changed the free-running leaves of the tree stage (``flow/partition/cts.tcl``)
and was read at the ECO stage's skew trim, which prints each register's arrival at SS
on the extracted wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outcome
   * - P8
     - nets below the branch buffer split behind leaf buffers as well
     - the new leaves made the pin registers later still, and the skew trim moved
       24 of them back onto the delay buffer; stopped in its ECO stage
   * - P9
     - the delay buffer copied for each group of 12 registers instead
     - the copies sat behind the branch net's leaf buffer like the original, so their
       registers arrived up to 53 ps late and the trim moved 24 of them onto that
       leaf's net; stopped in its ECO stage
   * - P10
     - the delay buffer and its copies stay on the branch net, outside the leaves
     - no register moved by the trim, whole sign-off run passed

Run P10 keeps the tree builder's delay buffer and two copies of it on the branch net,
each driving 12 registers by height, while the branch net's own registers go behind
leaf buffers as before. The skew trim found nothing to move::

   P8  round 1: 5486 registers, mean 247.6 ps, 221.5 to 316.2 ps, skew 94.7 ps
   P9  round 1: 5486 registers, mean 248.2 ps, 221.8 to 301.2 ps, skew 79.4 ps
   P10 round 1: 5486 registers, mean 246.7 ps, 220.3 to 271.7 ps, skew 51.5 ps

Its whole sign-off run ended::

   SIGNOFF PASS dispatch_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - P6
     - P7
     - P10
   * - Setup at SS, hold at FF (sign-off)
     - +24.8 ps, +0.6 ps
     - +19.6 ps, +4.8 ps
     - +20.1 ps, +3.4 ps
   * - Port registers' clock skew (limit 58.8 ps)
     - 33.8 ps
     - 60.5 ps
     - 25.1 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 48.5 ps (P5)
     - 78.8 ps
     - 40.1 ps
   * - Registers in the slow view's latency report, early to late with OCV
     - 89.1 ps
     - not read
     - 71.8 ps (179.6 to 251.4 ps)
   * - Utilization (limit 54%)
     - 53.82%
     - 54.73%
     - 54.62%
   * - Logic cell area
     - 5,299 um2
     - 5,415 um2
     - 5,401 um2
   * - Mutants caught, all and control
     - 29 of 30, control not recorded
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20

Run P10 took 34 minutes from the tree stage to GDS, and its sign-off run 16 minutes,
beside the top's first stages.

Top run T17
-----------

Run T17 started the top from run P7's partition while run P7's sign-off ran, at the
top flow's new eight threads. It routed globally without overflow, and its route
repair left setup at -6.5 ps and hold at -11.0 ps at FF on eight endpoints each,
where the flow's ECO rounds take over::

   slow setup: worst 88.7 ps, total 0.0 ps over 0 endpoints
   fast hold: worst -52.0 ps, total -17949.3 ps over 1343 endpoints
   after repair: slow setup: worst -6.5 ps, total -39.9 ps over 8 endpoints
   after repair: fast hold: worst -11.0 ps, total -71.3 ps over 8 endpoints

The taps arrived at a mean of 339.5 ps at SS within 2.8 ps at the clock routing stage.
We stopped it in its detailed route once run P7 had failed its clock checks, since a
new partition changes the views that every top stage reads.

What failed or went unchecked
-----------------------------

* The utilization miss of run P7 stands for every run here, since the tree changes
  move no logic. It is listed in ``signoff/pending``.
* Runs P8 and P9 were stopped before their final stage, so they have no sign-off run,
  and run T17 was stopped in its detailed route.

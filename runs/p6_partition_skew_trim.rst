P6: the partition's clock skew trimmed in its ECO
==================================================

The flat skew limit of 100 ps leaves the partition's own registers 60 ps (Chimbote-A2A
specification, section Budgets). Run P5's registers spread over 119.5 ps at SS in the
latency report of its final view, from the earliest register's early arrival to the
latest one's late arrival with 5% OCV. Run P6 is run P5 with one more step in the ECO stage
(``flow/partition/skew_trim.tcl``). Synthesis, placement, the tree and the detailed
route are run P5's, rebuilt from the same commit and settings, and that rebuild passed
its whole sign-off run again with run P5's figures.

Cause
-----

We read every register's clock arrival at SS on the partition's extraction, with the
same definition of arrival as the port budgets (midway between the early and late
rise). Most registers lay within 20 ps of the mean of 234.2 ps. Three groups lay
outside:

* the 28 lookup-entry registers (``u_lookup.entries``) behind their clock gate, on two
  leaf nets of the tree builder, 36 ps early;
* the free-running registers (the clock control and the register port's access
  registers), 30 to 37 ps late, since their leaf buffers add about 15 ps on top of the
  arrival that the tree builder gave the free-running branch;
* one register port flop (``u_registers.access_data[3]``) on a delay buffer of the
  tree builder, 58 ps late.

Fix
---

The trim runs after the extraction is read and before the repairs, in rounds that each
read the arrivals again:

* registers more than 30 ps early get a BUFx4 clock buffer in front of them, one per
  leaf net;
* where most registers of a leaf net with at most 12 loads are more than 30 ps late,
  the leaf buffer is taken out and its registers hang on the net that drove it;
* a late register alone on its net moves up one level, at most 12 to a driver.

No register crosses a clock gate or an inverter. A first version moved every late
register, 380 of them at a window of 25 ps, and the loaded drivers took the latest
arrival from 259 to 389 ps in its third round, so the moves are now capped.

::

   round 1: 5448 registers, mean 234.2 ps, 198.1 to 292.7 ps, skew 94.6 ps
     free_running_leaf_23884    8 of 12 registers late: free_running_leaf_23897 removed
     clknet_1_1__leaf__35558_   12 early registers, earliest 198.1 ps: skew_trim_1
     clknet_1_0__leaf__35558_   16 early registers, earliest 198.7 ps: skew_trim_2
   round 2: 5448 registers, mean 234.3 ps, 206.8 to 263.2 ps, skew 56.5 ps

The ECO's repairs and its full route from the guides followed as in run P5. On the new
wires the registers lay from 206.6 to 268.4 ps at SS, a skew of 61.8 ps. These
arrivals include the clock port's driving cell of the partition's constraints, about
28 ps, which the views leave out.

.. list-table::
   :header-rows: 1

   * - Register skew at SS
     - P5
     - P6
   * - Midway arrivals, ECO session (registers only)
     - 94.6 ps (before the ECO)
     - 61.8 ps
   * - Latency report of the slow view, early to late with OCV
     - 119.5 ps (157.0 to 276.5 ps, mean 206.1 ps)
     - 89.1 ps (164.9 to 254.0 ps, mean 206.5 ps)

The skew stays over the 60 ps budget by either measure. What is left is spread through
the tree builder's leaves rather than in a few groups, and OCV alone adds about 20 ps
at this insertion.

T15: the H-tree's wide rule kept through routing
=================================================

Run T15 asks whether the tree's wide rule lowers the tap arrivals when it is kept
through routing. It starts from run T14's clock routing stage, with run P6's
partition, and differs in one place. The global route stage leaves the tree's
non-default rule on its nets instead of taking it off. The run was made in a separate
build with that one change, which is not part of the committed flow, and it ran the
global route, the route repair, the detailed route and the first ECO round.

Cause
-----

The specification's tap budget of 280 ps rests on the wide rule giving 2.4 ohm/um on
M6, and earlier records read the rule's loss as the detailed router narrowing the
tree's wires. Both readings were wrong.

* The rule is taken off by our own global route stage, for the congestion beside the
  west counter macros that the stage's comment names. A net that keeps its rule keeps
  its 0.16 um wires on M6 and M7 through the detailed route. We read the wire widths of
  both routed databases segment by segment with the database's wire decoder.
* The kit's extraction rules hold one width per layer, and their resistance per length
  does not depend on the wire's width: 11.88 ohm/um on M6, 12.51 on M7, 8.45 on M8 and
  8.89 on M9. The sign-off command's parasitics log names the same rules file. A wide
  wire therefore extracts with the resistance of a narrow one, and the rule can lower
  only the coupling.
* The clock routing stage's 273.6 to 275.4 ps (runs T6 and T8) came from a tree with no
  signal routed beside it, so its coupling was low. No extraction of this kit ever gave
  the 2.4 ohm/um that the budget assumed.

Result
------

The global route is the same as run T14's to the via (355,727 vias, no overflow), since
the tree's wires are already in place. The detailed route ended with 0 violations after
33 minutes, against 25 minutes in run T14.

Extracted on the routed top, the tree nets keep their resistance and lose some coupling:

.. list-table::
   :header-rows: 1

   * - Net
     - Run T14, rule taken off
     - Run T15, rule kept
   * - ``clock_trunk_0_out``, resistance
     - 4,220.3 ohm
     - 4,225.6 ohm
   * - ``clock_pair_west_out``, resistance
     - 2,168 ohm
     - 2,172 ohm
   * - ``clock_centre_out``, coupling
     - 53.5 fF
     - 46.1 fF
   * - ``clock_pair_east_out``, coupling
     - 24.7 fF
     - 16.6 fF

The first ECO round's balance reads the taps on these parasitics::

    run T14  target 567.6 ps at SS (taps 361.1 ps and the partition's 206.5 ps)
    run T14  target 417.0 ps at FF (taps 272.9 ps and the partition's 144.1 ps)
    run T15  target 549.8 ps at SS (taps 343.3 ps and the partition's 206.5 ps)
    run T15  target 402.4 ps at FF (taps 258.3 ps and the partition's 144.1 ps)

The taps come 17.8 ps earlier at SS and 14.6 ps earlier at FF, from the lower coupling
alone. The round's repair then starts from these figures:

.. list-table::
   :header-rows: 1

   * - Before the first round's repair
     - Run T14
     - Run T15
   * - setup at SS, worst and total
     - -239.8 ps, -31,370.4 ps
     - -223.0 ps, -27,184.4 ps
   * - hold at SS, worst and total
     - -33.8 ps, -293.1 ps
     - -56.8 ps, -427.6 ps
   * - hold at FF, worst and total
     - -4.8 ps, -8.1 ps
     - -22.8 ps, -77.5 ps

The earlier partitions gain setup and lose hold on the crossings. The round's route then
failed. Its first two attempts stopped on pins without an
access point (``u_offset_allocator.row[338]`` and ``u_offset_allocator.prefix[345]``),
as run T14's did, and the third stopped in post-processing on the connectivity check::

    INSTTERM: (INST/CELL/TERM/NET) clock_column_2 BUFx12f_ASAP7_75t_SL A clock_pair_east_out
    [INFO DRT-0180] Post processing.
    [ERROR DRT-0206] checkConnectivity error.
    Error: eco_route.tcl, 94 DRT-0206

The wide wire of ``clock_pair_east_out`` did not join the input pin of the column buffer
at ``clock_column_2`` after the ECO's nets were routed around it. The flow's retry reads
only pins without an access point, so a full run of the flow stops here.

Decision
--------

We keep the committed flow, which takes the rule off at global route. Even with the
17.8 ps the flat insertion stays out of reach. Taps of 343.3 ps at SS and the partition's
own insertion of up to 254.0 ps (run P6) add up to 597.3 ps, over the 595 ps limit
before the top's groups are balanced around the partitions' mean. The
comments of the clock tree, trunk and global route stages and the Budgets section of the
specification now give the extraction's reading.

What was not run
----------------

* Rounds two to six of the ECO, the trunk and tree stages, the final stage and the
  sign-off run were not run with the rule kept, so run T15 gives no flat figure and no
  tap table.
* The connectivity error was not traced further than the net and the pin that the router
  named.

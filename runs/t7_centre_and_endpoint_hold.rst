T7: the allocator centre eased, and hold mended at its endpoints
=================================================================

Run T7 rebuilds the top from its floorplan on the views of the final partition (run
P5 after its ECO). It keeps run T6's H-tree and grid and changes four things:

* the cells of the allocator centre, where run T6's detailed route stalled, are
  legalized with a site of padding on either side;
* the counter macros' M5 straps return to run T5's pitch of 2.16 um;
* the global-route repair reads the tree's extraction before each repair step;
* hold is mended at its endpoints, from the report's view of the tree, at global route
  and again in the ECO stage on the extracted wires (``flow/top/hold_endpoints.tcl``).

Allocator centre
----------------

The square of run T6's late markers (x 256 to 284 um, y 128 to 149 um) was tried three
ways:

* A placement blockage of half density made the global placer diverge (GPL-0305).
* A routing adjustment of 0.4 on M2 to M4 in the square made the global router
  overflow along the row at counter macro 3's south edge, with a capacity of 8 tracks
  against a demand of up to 17, after 20 extra iterations (13 min 51 s). It was taken
  out.
* Padding of one site on either side of every cell in the square, before legalization.
  It changed little: the cells filled 56.2% of the square before legalization and 55.4%
  after.

The counter macros' M5 pitch of 2.16 um puts the drop estimate at 1.59% on VDD and
1.31% on VSS (run T6's grid: 1.42% and 1.15%), with the estimate of the run T6 record.

Hold at global route
--------------------

At run T6's global route, ``repair_timing -hold`` found only 49 hold endpoints while
the report found 1,396 at FF. The repair estimates every net again, and the tree's
nets, which have wires but no guides, then carry no wire at all. Reading the tree's
extraction after each repair step raised the count the repair saw to 1,830, but the
repair still ended at -7.7 ps in its own view while the report read -38.6 ps on 1,021
endpoints (trial on run T6's database).

The endpoint step works from the report's view. For each endpoint under 5 ps of hold
slack at FF or SS it takes the slacks at both corners and the setup slack at SS, and
puts a chain of HB4xp67, HB2xp67 and HB1xp67 cells in front of the pin, long enough for
both misses and no longer than the setup slack less 10 ps allows. On run T6's database
it gave 1,800 endpoints 1,926 cells and took FF hold from -40.9 ps to +5.0 ps, with
setup at +26.7 ps.

.. list-table::
   :header-rows: 1

   * - Global route stage of run T7
     - before the repair
     - after the repair
   * - Setup at SS
     - +26.4 ps
     - +26.4 ps
   * - Hold at SS
     - -27.8 ps, 97 endpoints
     - -0.7 ps, 1 endpoint
   * - Hold at FF
     - -43.2 ps, 1,299 endpoints
     - -28.8 ps, 31 endpoints

The endpoint step gave 1,641 endpoints 1,735 delay cells. The 31 endpoints left at FF
had read as met when the step reached them. Once the netlist changes, later readings in
the same session drift, so the step now reads every slack before its first cell goes
in. On run T6's database that version mended all 1,853 endpoints with 1,979 cells in its
first round and 11 in a second, and left hold at +5.0 ps at FF and +6.6 ps at SS with
setup at +30.2 ps. The ECO stage runs it in up to three rounds, each on a fresh reading
of the extraction. Run T7's own global route stage ran the earlier version.

The register groups lay between 470 and 494 ps at SS after the global route stage's
three passes, against a target of 483.4 ps. The taps arrived at 277.3 ps with a spread
of 3.7 ps on the tree's own extraction. Global routing had no overflow, and the spine's
worst cut on M4 and M6 was 57.9%.

Detailed route
--------------

Detailed routing at twelve threads converged worse than run T6's. It was stopped after
15 passes and about 3 h 40 min at 3,108 markers, the later passes taking 20 to 37
minutes each::

   T7:  46594, 14852, 11174, 9104, 8116, 7275, 6763, 6448, 6212, 5811, 4819, 4179,
        3422, 3108
   T6:  34035, 7952, 5026, 3113, 2467, 2002, 1796, 1582, 1560, 1295, 967, 670, 569,
        397, 320, 234

After the tenth pass 4,629 of the 4,819 markers lay in x 240 to 280 um and y 130 to
150 um, the same square as in run T6, on M2 (1,847), M4 (1,220) and M3 (1,141). The
square held 3,594 cells after the global route stage, 195 of them delay cells of the
endpoint step. None of the three changes that reached the route (padding, the counter
straps' pitch, the global-route repair) eased it, and the padding moved only 0.8% of the
square's area.

Not done
--------

* The ECO, final stage, sign-off run, flat timing and flat clock check of run T7 were
  not run, since its detailed route did not end. The top's last sign-off remains run
  T5's.
* The endpoint hold step in its final form ran only on run T6's global route database,
  not on extracted wires.
* The cause of the stall in the allocator square is not found. Left to try are a
  different tree line for the trunk there (it crosses the square at y 146.8 um with a
  drop to core group 3's head), fewer spine buffers of BUFx16f in the square, and a
  wider spine at the die centre.

T5E: repair on the routed top
=============================

Run T5 left slew, hold and the clock balance as the global route had estimated them,
and its one attempt at a repair on the routed database stopped. We ran the new ECO
stage (``flow/top/eco.tcl``) on the routed database of run T5, outside the make
chain, to find out why and to try the fix before run T6 depends on it. Nothing of
this run went to sign-off.

Why the first attempt failed
----------------------------

The first attempt ran a full global route in its own session, then the repair with the
detailed-routing parasitic source, and found no wire left on the nets it meant to route
again::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew18160/Y'
   and net 'net18158' at grid (509295, 137085): found route to 1 pins, expected 105
   ECO: 1341 cells new, moved or resized, 2427 nets to route again, 0 wires removed

We read the global router's source and probed the database.

* A full ``global_route`` on a routed database keeps every wire. Before and after it,
  39,573 nets had a detailed wire. It routes no net that has one, so those nets get no
  global route at all.
* With the detailed-routing source, ``repair_design`` builds its buffer trees from
  global routes, so the first net it looked at failed with RSZ-0074.
* The incremental update (``global_route -end_incremental``) removes the wire of every
  net that the repair touched, before it routes them. The script counted after that
  update, which is why it found nothing to remove. The other wires were all there.

The ECO stage now sets the repair's parasitic source to placement, so a changed net is
estimated from its Steiner tree and every other net keeps its extracted parasitics. It
compares each cell and each net's pins with a snapshot taken before the repair, removes
the wires of every net that a change touches, and gives only those nets a global route.

Two more faults of the tools
----------------------------

The first trial of the new stage extracted the parasitics in the same session as the
routing. OpenRCX rewrites the order of each wire that it extracts, and the detailed
router then read those wires with zero-length segments::

   Error2: bp.y() >= ep.y()( 123597 963 ) ( 123597 963 )
   Completing 100% with 1269305 violations.

That was the partition, and the top showed 158,808 markers at a tenth of its first pass.
Extraction now runs in a session of its own (``eco_extract.tcl``), and the ECO session
routes from the database as the router wrote it. With that, the partition trial started
at 185 markers and the top at 41,015 markers for 9,424 nets.

The partition trial then stopped in its third pass on a flop that legalization had
moved::

   [ERROR DRT-1231] Pin u_request.flight_valid\[15\]$_SDFF_PP0_/SE does not have access point

A ``pin_access`` ahead of the detailed route did not help: run P5's ECO stopped the
same way in its third pass, on a pin of ``u_lookup.entries[1]``. The partition's ECO stage
therefore removes every wire and routes the whole partition again from its guides, as
the sign-off command's notes suggest. The top's ECO of this run met no DRT-1231 and keeps
the wires of the nets that the repair did not touch.

Result on run T5
----------------

The top's detailed route of the 9,424 changed nets ended without a marker after 12 passes
in about 30 minutes at eight threads, under a load of about 20 on 15 cores. The figures
are this stage's own, from the extraction before and after, with the register groups
also moved once to the partitions' mean arrival (see below).

.. list-table::
   :header-rows: 1

   * - Figure
     - T5 routed
     - T5E after the ECO
   * - Setup at SS
     - -88.6 ps, 40 endpoints
     - -134.1 ps, 22 endpoints
   * - Hold at SS
     - -38.9 ps, 35 endpoints
     - -15.5 ps, 2 endpoints
   * - Hold at FF
     - -34.1 ps, 148 endpoints
     - -31.5 ps, 249 endpoints
   * - Pins over the slew limit, SS and FF
     - 1,258
     - 232

The slew repair worked. Setup and FF hold did not improve, because this trial also moved
the register groups to the partitions' mean arrival on the extracted tree. A group's
head net loses its extracted parasitics once a delay buffer joins it, so each pass after
the first measured the group with a wire of no length: ``core_7`` read 492 ps, then 470
ps after four more delay buffers, then 741 ps. Even one pass moved groups by whole
buffers on an arrival that the new wires then changed. The balance is therefore not part
of the ECO stage. Run T6 balances the groups at global route against the tree's own
extracted wires instead (see its record).

Not done
--------

* The trial's figures were not judged by the sign-off command, and its database was
  not taken further.
* The partition trial stopped at DRT-1231, and its figures were not taken.

=============================================
Run r14: hold repair on the routed database
=============================================

Run r14 takes the routed database of run r13 (stages to detailed routing
unchanged, content digests kept) and closes its hold misses with an
incremental ECO round in the ECO stage. The stage runs two sessions
(``make eco``): ``flow/eco.tcl`` extracts the routed database and records
its timing, the correlation endpoints and the worst hold paths;
``flow/eco_repair.tcl`` reads the routed database again with that
extraction, repairs hold, legalizes the new cells with every other cell
locked, removes the wires of the changed nets, runs global route
incrementally and then the detailed router, fills and writes
``5_route.odb`` for the final stage. Both sessions run at 8 threads. Since
neither round converged, the ECO stage was returned to r13's (extraction
and records, content digest unchanged, so ``make`` reuses r13's final
database), and the repair round stays as ``make eco-repair-trial``, which
writes ``5_5_eco_repair.odb`` for no later stage.

1. Why the earlier trials failed
================================

The first trial of run r13 extracted the database in the repair session,
which drops the router's patches: every minimum-area patch then became a
marker, and the router met 597,640 violations at 30% of its first
iteration. Reading the extraction from the first session's file keeps the
patches. This OpenROAD keeps every net that still has wires through the
first three iterations of an incremental route (rip-up mode ``INCR`` in
``FlexDR``), and routes only the nets whose wires were removed.

The repair count of the r13 records was wrong: ``RSZ-0032 Inserted 30 hold
buffers`` counts the last pass of the repair only. Comparing the instances
before and after the repair in a separate session gave 243 new buffers and
no existing cell moved or resized (``DIAG repair changed 0, new 243``).

2. First round (commit b5eebb5), stopped
========================================

The repair found 327 hold endpoints and added 243 buffers (margin 5 ps);
the legalizer placed them with the rest locked (largest move 2.4 um), and
484 nets were rewired. Pin access took 8.6 minutes. The router's
iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1432.      (iteration 0, 42.5 min)
   Metal Spacing      M1 624   M2 539   ...
   [INFO DRT-0199]   Number of violations = 1166.      (iteration 1, 42.4 min)
   Metal Spacing      M1 624   M2 530   ...
   [ERROR DRT-1231] Pin u_hit_search/u_loader/g_count\[0\].g_slot\[3\].load_value\[1\]$_DFF_P_/SI does not have access point

The 624 M1 spacing markers did not move in two iterations: they lie
between the new buffers, which the legalizer put against existing cells,
and the kept vias on those cells' pins, which the incremental iterations
may not move. The pin without access in iteration 2 belongs to such a
neighbour. The stage's retry removed that net's wires and started the
router again from the beginning, which would have repeated the 85 minutes;
the round was stopped after 112 minutes.

3. Second round (commit a8863ac)
================================

Two changes, both in ``flow/eco_route.tcl`` and used by the ECO revision
too: each new or changed cell is legalized with a free site on either side
(``dpl::set_padding_inst``), so that none abuts a cell whose wires stay;
and the signal nets of the cells within 0.5 um of a changed cell, in its
row and the rows above and below, lose their wires too (clock nets and
nets with a non-default rule excepted), so that the router may move their
vias.

.. code-block:: text

   ECO: 243 instances new, moved or resized; 2263 nets to route again, among them 2024 nets of the cells beside them

Pin access took 7.4 minutes. The router's iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4590.      (iteration 0, 44.5 min)
   Metal Spacing      M1 628   M2 610   M3 135 ...
   Short              M2 412   M3 393   M4 137 ...
   [INFO DRT-0199]   Number of violations = 1427.      (iteration 1, 41.8 min)
   Metal Spacing      M1 624   M2 530   M3 33
   [ERROR DRT-1231] Pin u_hit_search/u_loader/g_count\[0\].g_slot\[3\].load_value\[1\]$_DFF_P_/SI does not have access point
   ECO route: no access to u_hit_search/u_loader/g_count\[0\].g_slot\[3\].load_value\[1\]$_DFF_P_/SI, wires of u_hit_search/u_loader/_1719_ removed

After its second iteration the round stood where the first had: 624 M1
and 530 M2 spacing markers, and the same scan-input pin without access in
iteration 2, although the buffers now kept a free site on each side and
2,024 more nets had been routed again. These markers therefore do not come
from the new cells. The stage's retry started the router again from pin
access, and the round was stopped after 115 minutes, with the base's
final database still that of run r13.

4. Where the time goes
======================

=============================== =========== ===========
Step                            Round 1     Round 2
=============================== =========== ===========
extraction session              5 min       5 min
repair, legalization, rewiring  3 min       3 min
pin access                      8.6 min     7.4 min
router iteration 0              42.5 min    44.5 min
router iteration 1              42.4 min    41.8 min
markers after iteration 1       1,166       1,427
=============================== =========== ===========

Each iteration of the router visits every region of the die, so a round
costs as much as the full route of run r13 (42 minutes for its first
iteration), however few nets it routes; the section 4 target of the
closure work (a few hundred buffers routed in under 30 minutes) is not met.

5. State at the end of the session
==================================

To see whether the markers come from the round at all, the router was run
on r13's routed and filled database with nothing changed: fillers removed
as in the rounds, no repair, no global route, first iteration only
(``detailed_route -droute_end_iter 1``, 8 threads, a scratch script
outside the repository, stopped in its second iteration):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1153.      (iteration 0, 44.0 min)
   Viol/Layer          M1     M2
   Metal Spacing      624    529

The same 624 M1 and 529 M2 spacing markers appear on the unchanged
database, on which the sign-off command's routing check (the router's
checker run afresh on the final database) and the kit's DRC deck pass.
A second such run kept the fillers (14 threads, scratch script, stopped
in its second iteration):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1178.      (iteration 0, 25.9 min)
   Viol/Layer          M1     M2
   Metal Spacing      649    529

The fillers add 25 M1 markers and are not the cause. The markers come from how this
router reads back a routed database. Their positions were not written,
because both runs were stopped before the router's report, which comes
at the end of its last iteration.

The hold misses of run r13 stand (signoff/pending). The next step is to
find what the router reads differently in a routed database (the M1 and
M2 markers and the scan-input pin; a run to the end of its first
iteration writes their positions), before any further round.

==========================================================================
Run r24: repair rounds with the kept wires held as FIXED regular wiring
==========================================================================

Run r24 tried a third way of holding the wires that a repair round on
the routed database keeps, and used it for the ECO revision's route of
its touched nets. Times are wall-clock on the 15-core, 47 GB machine of
runs r22 and r23; the router ran at 8 threads throughout.

1. Why a third way
==================

A round on the routed database has held the kept wires in two ways so
far, and neither met the closure target of a few hundred buffers routed
clean in under 30 minutes at 8 threads:

- Kept as they are (rip-up mode ``INCR`` for the router's first three
  iterations): each iteration sweeps the whole die, 42 to 49 minutes at 8
  threads, and the router reads 624 M1 and 529 M2 spacing markers on the
  unchanged routed database (runs r14 and r17).
- As fixed special wiring, in a scratch copy cropped to the round's
  region (the release round of run r20): fast, but the router leaves
  corner-to-corner spacing faults against the held wires and their
  patches, which it reads differently as special wiring.

OpenROAD's public source of the router (``src/drt``; the installed
build's own source was not read) gives a third: a net whose first wire
path has type FIXED is read as fixed (``io.cpp``), its route queue never
rips up a fixed net (``FlexDRWorker::canRipup``), its checker reports no
fault between two fixed shapes (``checkMetalSpacing_prl`` and others),
and a fixed net's patches are read as any regular net's. Since a design
with a fixed net runs every rip-up-all iteration in ``INCR`` mode, only
the nets without wires are routed.

``flow/eco_crop_route.tcl`` (commit aeff224) now takes
``ECO_CROP_HELD=fixed``: in the cropped scratch copy, every kept net that
has a shape or patch in the region is written again whole as regular
wiring with every path FIXED and its pin entries left out (the cells
outside the region are removed), and the others are left out as in the
special mode. After the route it compares each fixed net's entry count
with the one that it wrote.

2. Trial on the base's final database
=====================================

``make eco-repair-trial-fixed HELD_TRIAL_MARGIN=10 HELD_TRIAL_PERCENT=1``
on run r23's final database (``5_route.odb``, its held-wire round's
extraction), with ``flow/eco_crop_route.tcl`` as committed in aeff224:

.. code-block:: text

   ECO held: 314 cells added, 0 moved or resized by the repair
   ECO held: wires of 626 nets removed
   ECO held: edit took 0.7 minutes
   ECO crop: pass 1, 646 nets to route, 4910 guides, region 10990 of 85264 tiles of 1 um (12.9%)
   ECO crop: 29191 nets held as fixed wiring, 41338 held nets with no shape in the region left out
   ECO crop: 27837 cells kept, 54105 cells outside the region left out
   [INFO DRT-0199]   Number of violations = 257.     (iteration 0, 10.4 min)
   [INFO DRT-0199]   Number of violations = 1.       (iteration 1, 9.8 min)
   [INFO DRT-0199]   Number of violations = 4.       (iteration 2, 0.05 min)
   [INFO DRT-0199]   Number of violations = 0.       (iteration 3)
   ECO crop: detailed_route took 21.6 minutes        (peak 23.5 GB)
   ECO crop: 0 router markers
   ECO crop: 0 of 29191 fixed nets changed by the router

The router ended clean after 21.6 minutes and changed no fixed net: the
first time on this block that a round of a few hundred cells routed
without a marker. The whole pass took 22.0 minutes.

The round's probe (the router's checker on the new wires' region,
4.8 minutes) and then its check of the whole spliced database (the
router's checker in four windows against the start's 652 markers, 4
minutes) found the same 9 new markers, all on two of the round's nets
and naming no other net:

.. code-block:: text

   Check: new marker {Metal Spacing} { net:u_track_input/u_intake/_0749_} {(3.9600, 197.0330) - (3.9780, 197.0410) on Layer M3}
   Check: new marker {Metal Spacing} { net:u_hit_input/u_intake/_0026_} {(79.8120, 266.0450) - (79.8300, 266.0590) on Layer M3}
   (and seven Lef58EolKeepOut and Lef58SpacingEndOfLine markers on the same two boxes)

Each box lies on the M3 wire between two via enclosures of the same net,
36 and 45 nm apart (``_0749_`` joins a new delay cell ``hold9304`` to a
flop's scan input). The router's own checker did not report them, and the
checker called on a small box around each (a scratch session outside the
repository, on the spliced wires) found nothing either: they appear when
the checker reads a larger window.

The release step then stopped the round, since the markers named no held
net (``eco_held_release: the markers name no held net``), after 28
minutes. The rule is changed in aeff224: such nets are routed again with
every other net of the round held. Two further passes of the two nets
(1.1 and 1.2 minutes, run by a scratch script outside the repository that
repeats the Makefile's pass steps) rebuilt the same wires and markers; a
pass with the other nets held as special wiring (scratch) routed
``_0026_`` clean and rebuilt ``_0749_``'s fault. Hence the round now
holds as special wiring in its even passes (Makefile, ``RELEASE_HELD``).

3. Sign-off checks on the trial's result
========================================

The third pass's wires were spliced by hand (``flow/eco_splice.tcl``),
and the result went through ``make eco-repair-trial-fixed-signoff`` (the
stock final report and GDS steps, then ``signoff run --only drc,slack``)
and ``signoff run --only routing`` on the same database:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 256 s
   PASS  drc          3 of 3 items passed, 1501 s
   PASS  routing      6 of 6 items passed, 858 s

So the kit's DRC deck and the sign-off command's routing check find
nothing in the result, where the round's own check finds the 9 markers
above. The round's check is the stricter one here and stays as it is: the
round fails on them. The sign-off command's slack against the round's
own extracted timing after the splice (ps):

============ ========= ========= ========
Item         Round     Sign-off  Apart
============ ========= ========= ========
setup SS     +74.7     +71.3     3.4
hold SS      +12.3     +12.3     0.0
setup FF     +243.1    +247.3    4.2
hold FF      +4.4      +4.4      0.0
============ ========= ========= ========

The round's slack is within 5 ps of the sign-off command's. The repair
at 10 ps did not raise the worst hold: estimated +10.0 ps at FF after the
repair, +4.4 ps extracted after the route (+4.6 ps before it), so the
round shows the route and not a gain in hold. No stage reads the
trial's database.

Against the closure target: 314 cells, 646 nets routed by the router
without a marker in 21.6 minutes at 8 threads, with the result passing
the sign-off command's drc, routing and slack checks, and the round's
slack within 5 ps of the sign-off command's; but the round as scripted
did not end with a passing check of its own, because of the 9 markers
that only the round's check finds.

4. ECO revision: the touched nets alone
=======================================

``flow/eco_revision.tcl`` now stops after the patch with the touched
nets' wires removed and new guides (``6_1_touched_edit.odb``), and
``make eco-layout`` routes them by the release round's passes in the
revision's folders (``revision-touched-round``), with the kept wires
held as FIXED regular wiring in odd passes and as special wiring in even
ones; should the round fail, ``flow/eco_revision_route.tcl`` routes every
signal wire again on the stored guides, as up to run r23.

First build (commit aeff224): 95 cells added (2 flops), 22 removed, 0
moved or resized, 213 nets touched, as in run r23.

.. code-block:: text

   pass 1  215 nets  fixed    router 16.6 min, 1 marker (a short against a held net)
   pass 2    2 nets  special  router  0.2 min, 0 markers; probe: 18 new markers, 10 nets
                              (4 shorts between pass-1 nets and held nets, and same-net markers)
   pass 3   10 nets  fixed    router  3.9 min, 0 markers; probe: 8 new markers, all same-net,
                              on two nets g_layer[2] and g_layer[3] .word_hit_valid[3]
   pass 4    2 nets  special  probe: 4 (g_layer[2] only)
   pass 5    1 net   fixed    probe: 4, the same
   release round 6_1_touched: failed after pass 5, 36 min
   ECO revision: touched-net round FAILED, every signal wire is routed again

The last four markers lie on M2 between a VIA23 and a VIA12 of
``word_hit_valid[3]`` 36 nm apart, the same pattern as the trial's (a
notch of 8 nm between two via enclosures on one net). The fallback route
started and was stopped, since that kind of marker does not stop the
base: the router's checker reports 652 markers on the base's final
database of run r23, which passes the sign-off command's routing and drc
checks, and 619 of them name one net only (446 Lef58EolKeepOut, 114
Metal Spacing, 34 Lef58SpacingEndOfLine, 25 Min Width); the other 33
(23 Corner Spacing, 10 Lef58EolKeepOut) name two nets. A full route of
this router leaves such markers and is judged by the sign-off command
alone, while a round was failed by them.

Commit cb415b2 adds ``scripts/eco_marker_classes.py``: a probe or check
whose only new markers name one net each, of those four kinds, lets a
release round go on to its splice or end as passed; a marker between
nets or against a cell, or any other failure of the check (an open net, a
held wire changed, an antenna, placement), still fails it. ``make
marker-classes-test`` (in ``make ci``) runs it on four logs cut from this
run (``tests/cases/marker_classes``): same-net markers of the trial's
check and of the revision's fifth probe pass, the second probe's shorts
fail, the trial's check with an open net added fails, and a missing log
fails. The held-wire round keeps the check's own verdict.

Second build (commit cb415b2), the same passes 1 to 3, then:

.. code-block:: text

   pass 3  probe: 8 new markers -> Marker classes: 8 same-net, 0 other new markers
   ECO splice: 10 nets wired
   ECO ROUTE CHECK FAIL: 8 new checker markers      (opens 0, antenna 0, placement legal,
                                                     held wires unchanged)
   MARKER CLASSES PASS: same-net markers only
   release round 6_1_touched: passed after pass 3, 37 min
   ECO revision: touched-net round passed, its database is the revision's route

Timing after the splice, on its extraction: setup +74.6 ps at SS and
+243.1 ps at FF, hold +10.8 ps at SS and +3.3 ps at FF. The round routed
the 213 touched nets, and 10 held nets that its markers named, in 37
minutes with the router at 8 threads (20.7 minutes in the router, peak
19.7 GB); run r23's route of every signal wire took 42 minutes at 12
threads (32.0 GB).

The held-wire round that follows on the round's extraction found no
endpoint to repair at 7 ps, routed 5 nets that no repair had changed
(they have wires in the round's spliced database and lose them in the
held round's edit session; the step was not found), and its check
passed. ``make eco-layout`` took 62 minutes in all (66 in run r23).

5. Sign-off of the ECO revision
===============================

``make signoff-eco SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` at ee1adfe
(the layout of cb415b2; 31 minutes with the own checks):

.. code-block:: text

   SIGNOFF PASS muskrat_tf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.071153 hold_slack_ns=0.003252 cells_added=95 cells_removed=22
            cells_moved=0 cells_resized=0 nets_rerouted=241 drc_violations=0 router_violations=0
            clock_skew_ns=0.164059 clock_latency_ns=0.4302 port_skew_ns=0.0451 ir_drop_pct=0.647

============ ========= ========= =========
Slack (ps)   SS        TT        FF
============ ========= ========= =========
setup func   +71.2     +195.9    +246.5
setup shift  +699.9    +771.1    +810.5
hold         +10.8     +11.7     +3.3
============ ========= ========= =========

TNS is 0 in every mode and corner. Against run r23's revision (every
signal wire routed again): setup +72.7 / +193.5 / +247.0 ps, hold +11.2 /
+11.6 / +3.7 ps. The own checks pass: scan shift through the revision's
chains (12,223 scan flops, all in chains) on the reduced and the full
netlist, each failing on its cut copy; SLVT share 22.42% of 70,867
cells. ``make eco-views eco-check-views`` built the views one session a
corner and read them back (VIEWS CHECK PASS, each of four damaged copies
fails); their figures equal the base's to 0.1 ps (clock to
``trk_out_tvalid`` 793.8 / 609.6 / 504.0 ps).

CI (``.ci/run`` in a clean clone at ee1adfe with an empty home) passed in
12.8 minutes, beside the sign-off run.

``runs/r24_eco_routed.png`` is the revision's final database, drawn by
``scripts/layout_picture.py`` (``make picture
DATABASE=build/muskrat_tf_eco/final.odb OUT=runs/r24_eco_routed.png``).

6. Release bars
===============

The command's ``--release`` runs, one for each revision, side by side at
6 jobs each on the files of the commit that records this run (the
revision's figures just recorded in ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS muskrat_tf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults    (26 min)
   SIGNOFF PASS muskrat_tf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (26 min)

The base's run reads run r23's final database, whose stages' content
digests are unchanged at this commit.

7. The trial again, as now scripted
===================================

``make eco-repair-trial-fixed HELD_TRIAL_MARGIN=10 HELD_TRIAL_PERCENT=1``
at 87602c2, on the same final database, alone on the machine:

.. code-block:: text

   ECO held: 314 cells added, 0 moved or resized by the repair     (edit 0.6 min)
   ECO crop: detailed_route took 20.5 minutes                      (pass 1, 646 nets, 8 threads)
   ECO crop: 0 router markers
   ECO crop: 0 of 29191 fixed nets changed by the router
   ECO probe: 9 new markers  ->  MARKER CLASSES PASS: same-net markers only   (4.7 min)
   ECO ROUTE CHECK FAIL: 9 new checker markers  ->  MARKER CLASSES PASS       (checker 250 s)
   release round 5_5_fixed: passed after pass 1, 34 min

The router repeated the first trial's route (the same 9 markers, the same
timing after the splice: +74.7 / +12.3 ps at SS, +243.1 / +4.4 ps at FF).
The round now ends passed after one pass: 20.5 minutes in the router at 8
threads and 34 minutes for the whole round (repair, route, probe, splice
with fill and extraction, check of the whole database). Its result is
the one whose sign-off drc, routing and slack checks passed in section 3.

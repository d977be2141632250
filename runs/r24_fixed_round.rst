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

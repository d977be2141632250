==================================================================
Run r23: clock-first trial, hold repair with delay cells, rebuild
==================================================================

Run r23 first tried the clock-first flow that run r22's hold estimates
pointed to, found that it would not help, and then rebuilt both
revisions from the clock tree on with the kit's delay cells in every hold
repair, a held-wire round margin of 7 ps and a held-wire round after the
ECO revision's route. Times are wall-clock on the 15-core, 47 GB machine
of run r22.

1. Clock-first trial (commit 96da33f)
=====================================

Run r22's hold estimates report put the clock arrivals of global-route
estimates about 40 ps late, and found that with the extracted clock
arrivals of the routed database only ten endpoints at or above 5 ps
estimated would miss hold. That figure took the clock wires as they are
in the routed block, beside the signal wires. A flow can only route the
clock nets before the signal nets, so the trial measured what such a
flow would see.

``flow/clock_route.tcl`` (now ``make clock-route-trial``) ran on a copy of
run r22's global-routed database: every net but the 2,215 clock nets lost
its guides (70,408 nets), the router routed the clock nets alone, and the
result was extracted.

.. code-block:: text

   Clock route: 2215 clock nets, guides of 70408 other nets cleared
   [INFO DRT-0199]   Number of violations = 2416.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   Clock route: detailed_route took 14.2 minutes        (14 threads, 23.1 GB peak)
   Clock route: 2215 nets in the SPEF

The clock arrival at each of the 12,235 register and macro clock pins was
then read, at SS and FF, on the global-route estimates, on those
estimates with the clock-only extraction read in by corner name
(``read_spef -name``), and on run r22's routed database with its own
extraction. Estimate minus extracted, in ps (5th percentile, median,
95th percentile):

================================== ====== ====== ====== ======
Clock arrivals                     corner 5%     median 95%
================================== ====== ====== ====== ======
global-route estimates             FF     +35.7  +40.7  +48.4
global-route estimates             SS     +59.5  +69.7  +77.9
clock nets routed alone, extracted FF     -23.9  -9.9   -5.9
clock nets routed alone, extracted SS     -35.0  -16.6  -10.4
================================== ====== ====== ====== ======

The clock nets routed alone come out early, and their spread (18 ps at
FF) is wider than the estimates' (12.7 ps): the routed block's clock
wires couple to the signal wires beside them, which adds about 10 ps at
FF and varies from place to place. Scaling the estimates by their median
ratio (0.87) left the same spread, so the error is not a scale either.

The hold estimates report (``scripts/hold_estimates.tcl`` with the
clock-only extraction read into the global-route estimates, now
``HOLD_ESTIMATES_CLOCK_SPEF``) gave the change of hold slack from each
estimate to the extraction at the 5,337 endpoints under 15 ps, at FF:

========================================== ====== ====== ====== ===========
Estimate                                   5%     median 95%    under 0 ps
                                                                estimated
========================================== ====== ====== ====== ===========
global-route estimates                     -9.8   -1.1   +2.2   0
clock nets routed alone, extracted         -12.3  -1.4   +10.6  406
routed block's clock wires without the     -11.5  -1.3   +9.6   367
signal wires, extracted
========================================== ====== ====== ====== ===========

(43 of the endpoints miss hold extracted.) The third row removed every
signal wire from the routed database and extracted its clock wires
alone: the same spread as the trial's, so the clock-only route's
geometry is not the cause; the missing coupling is. A repair on the
clock-only extraction would fix 406 endpoints that do not fail and leave
the same spread of misses, so the clock-first flow was not built. The
arrival comparison and the third row's extraction were made by short
scripts outside the repository (an arrival dump through the sign-off
command's SDC helpers, and a copy of the routed database with its signal
wires removed); the two committed pieces are the clock route and the
report's third kind.

2. Hold repair with the kit's delay cells
=========================================

The platform's dont-use list bars every cell whose name holds ``xp``
(the weak drives), and with them the kit's delay cells HB1xp67 to
HB4xp67. The hold repairs of run r22 inserted BUFx2 cells (about 11 ps
at FF): the 3,316 cells of its final database named ``hold*`` are all
BUFx2. HB4xp67 gives about 29 ps at FF for 1.4 times the area (LVT
Liberty, lightest load), and ``repair_timing`` picks its hold buffer by
delay per area.
``flow/hold_cells.tcl`` (commit ddbbc4e) frees the LVT delay cells for
each ``repair_timing -hold`` call alone and bars them again after it:
after the tree (``flow/cts_repair.tcl``, whose one ``repair_timing`` call
is split into setup, then hold, its own order), at global route, in the
ECO and held rounds and in the ECO revision's repair of its new nets.

.. code-block:: text

   (clock tree, run r22)
   [INFO RSZ-0046] Found 2015 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4468 hold buffers.
   (clock tree, run r23)
   [INFO RSZ-0046] Found 2015 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2221 hold buffers.          (2,220 HB4xp67)
   Timing slow  setup worst     39.9 ps  total        0.0 ps
   Timing slow  hold  worst      8.5 ps  total        0.0 ps
   Timing fast  setup worst    176.2 ps  total        0.0 ps
   Timing fast  hold  worst      2.7 ps  total        0.0 ps
   (global route, run r23)
   [INFO RSZ-0046] Found 331 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 328 hold buffers.           (r22: 640)

The base's stages from the tree on were rebuilt by ``make cts``, ``make
route`` and ``make final`` at commits ddbbc4e to 0a48005 (the stage inputs
of 0a48005; synthesis, floorplan and placement are run r22's, unchanged):

============================== ========== ========= ======= ============
Stage                          Setup (ps) Hold (ps) Buffers Time
============================== ========== ========= ======= ============
clock tree, after repair       +39.9      +2.7      2,221   3.4 min
global route, after repair     +18.1      +4.6      328     7.3 min
detailed route                 +73.4      -10.9     --      32.1 min
ECO round (repair and route)   +74.6      +3.9      846     43.1 min
held-wire round and its check  +74.6      +4.6      3       14.6 min
final report and GDS           +74.6      +4.6      --      5.0 min
============================== ========== ========= ======= ============

Setup is at the slow corner and hold at the fast corner, from each
stage's own timing summary; the detailed route's figures are the ECO
stage's timing of the routed database on its extraction, and the ECO and
held rounds' figures are extracted. Run r22's were +39.9 / +2.4 / 4,468,
+18.1 / +4.7 / 640, routed -29.1 ps at FF, then +73.8 / -3.6 / 1,173 and
+73.8 / +2.1 / 8. The hold buffers come to 3,398 (2,221 + 328 + 846 + 3),
against 6,289 in run r22 and the specification's budget of 5,500.

The first detailed route took 1,885 s at 14 threads, peak 31.5 GB, with
iterations 14,951 / 1,263 / 664 / 16 / 2 / 2 / 1 (ten more at 1) / 0
violations (run r22: 15,253 / 1,465 / ... / 0 in 1,653 s). The ECO round
(``5_4_eco.log``):

.. code-block:: text

   Timing slow  hold  worst    -11.4 ps  total      -37.5 ps     (routed database)
   Timing fast  hold  worst    -10.9 ps  total     -101.3 ps
   [INFO RSZ-0046] Found 1081 endpoints with hold violations.
   ECO: 846 cells added, 0 moved or resized by the repair
   ECO: wires of 66930 signal nets removed, 2215 clock nets kept
   (router: 15,651 / 2,145 / 1,419 / 17 / 4 / 4 / 0 violations, 37.5 min, peak 33.2 GB)
   ECO: repair and route took 40.5 minutes
   Timing slow  hold  worst     10.9 ps  total        0.0 ps
   Timing fast  hold  worst      3.9 ps  total        0.0 ps

The held-wire round at 7 ps (``5_4_held_*.log``) found 13 endpoints under
its margin, added 3 cells and routed their 12 nets in 0.6 minutes with
the other 70,849 nets held; its check passed:

.. code-block:: text

   ECO held: 3 cells added, 0 moved or resized by the repair
   ECO held: detailed_route took 0.6 minutes
   Check: 70849 held wires unchanged, 0 rewritten with the same shapes, 0 changed
   ECO ROUTE CHECK PASS
   Timing slow  hold  worst     10.9 ps  total        0.0 ps
   Timing fast  hold  worst      4.6 ps  total        0.0 ps

The layout picture of the final database is ``runs/r23_routed.png``.

3. Sign-off
===========

Base (``make signoff-base SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` at
0a48005, 01:33 to 02:13, beside the revision's layout stage):

.. code-block:: text

   SIGNOFF PASS muskrat_tf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   (release bars, signoff run signoff/muskrat_tf.toml --release, 02:55 to 03:22)
   SIGNOFF PASS muskrat_tf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of the target passed: floorplan check (each of 7 damaged
copies fails), four-state run, clock report (``clk`` offsets 45.1 ps SS
and 18.5 ps FF against 52.0, skew 162.6 / 123.3 ps, no clock pin on a
trunk net), SLVT share 22.42% of 70,794 cells, scan shift on the reduced
and the full netlist (12,221 scan flops in 17 chains), each failing on
its damaged copy. The views (``make base-views base-check-views``)
passed their read-back check (666 ports, 291.330 um square) and each
damaged copy failed.

ECO revision (``make eco-layout``, 01:33 to 02:39, then ``make
signoff-eco SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` at 0a48005, 02:55 to
03:19 for the command):

.. code-block:: text

   ECO revision: 95 cells added, 2 of them flops, 22 removed, 0 moved, 0 resized
   ECO revision: 213 nets touched by the change; wires of 68524 more signal nets removed, 2213 clock nets kept
   (router: 15,553 / 1,718 / 999 / 6 / 0 violations, 41.8 min at 12 threads, peak 32.0 GB)
   (held-wire round on its extraction)
   Timing fast  hold  worst      3.7 ps  total        0.0 ps     (before the round)
   [INFO RSZ-0046] Found 4 endpoints with hold violations.
   ECO held: 0 cells added, 0 moved or resized by the repair
   ECO held: 70948 nets made special with 1261913 shapes, 2 nets to route
   ECO ROUTE CHECK PASS
   Timing fast  hold  worst      3.7 ps  total        0.0 ps     (after the round)
   SIGNOFF PASS muskrat_tf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   (release bars, 03:19 to 03:49)
   SIGNOFF PASS muskrat_tf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The revision's held round found 4 endpoints under 7 ps, and the repair
added, moved and resized no cell; its own report ended at +7.0 ps on the
partly re-estimated parasitics, and the router routed 2 nets that had no
wire after the repair (not traced further). Extracted, the worst fast
hold stayed +3.7 ps, so the round changed no figure; its check passed.
Its own checks passed: scan shift through the revision's chains
(12,223 scan flops, reduced and full netlist, each with its failing
copy) and SLVT share 22.42% of 70,867 cells; its views passed their
read-back check, and each damaged copy failed.

CI (``.ci/run`` in a clean clone at bd9157e, empty home) passed in 797 s
beside the revision's release run and views.

========================= ======== ======== ======== ======== ======== ========
Sign-off slack (ps)       setup SS setup TT setup FF hold SS  hold TT  hold FF
========================= ======== ======== ======== ======== ======== ========
base, run r22             +73.8    +199.9   +262.5   +11.1    +11.6    +2.1
base, run r23             +71.3    +196.0   +247.7   +10.9    +11.8    +4.6
ECO revision, run r22     +75.7    +199.7   +262.3   +12.5    +11.5    +1.1
ECO revision, run r23     +72.7    +193.5   +247.0   +11.2    +11.6    +3.7
========================= ======== ======== ======== ======== ======== ========

Both modes give the same hold; shift setup is +699.9 / +771.2 / +810.6
ps (base) and +704.3 / +774.1 / +810.6 ps (revision), TNS 0 everywhere.
Clock insertion 430 ps SS and 268 ps FF, skew 163 ps (sign-off), clock
slew 46.5 ps; 71,056 placed cells (73,947 in run r22), cell area 11,023
um2, utilization 57.42%, 0 DRC markers, IR drop 0.65%, 90.5 mW.

The delay cells are slower at SS against FF than a chain of BUFx2: setup
at FF fell by 15 ps, and the clock-to-output of ``trk_out_tvalid`` in the
base's slow view rose from 715 ps to 794 ps (610 ps typical, 504 ps
fast), still within the output budget of 540 ps after the register's
clock (794 - 430 ps of insertion).

4. What stands
==============

Both revisions pass the sign-off command and its release bars at
commit 0a48005's stages, with 3,398 hold buffers (within the budget of
5,500, against 6,289) and +4.6 / +3.7 ps of hold at FF (against +2.1 /
+1.1). Still open: the revision's route of every signal wire, and the
incremental repair round of a few hundred buffers in 30 minutes at 8
threads, which run r23 did not try again (no router run could stand
beside the sign-off runs in memory). The clock-first flow is settled as
not helpful on this block.

5. Incremental repair trial
===========================

After the release runs, ``make eco-repair-trial`` (the incremental round
of ``flow/eco_repair.tcl`` on the final database: 15 ps margin, at most
0.5% of the instances as buffers, BUFx2 cells since that trial script
calls ``repair_timing`` itself, 8 threads) ran once on the merged ECO
scripts. The checker marked 662 markers on 226 nets of the database read
back (3.8 minutes), and the repair found 3,243 endpoints under the margin
and stopped at its buffer limit, as in run r19:

.. code-block:: text

   [INFO RSZ-0046] Found 3243 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 409 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

It reached no route, so the target of a few hundred buffers routed clean
in 30 minutes at 8 threads stays unmeasured on this machine. A run with a
smaller margin was not started, since its route would not have ended
before the session's close.


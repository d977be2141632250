==============================================================
Run r22: rebuild, sign-off and release on a replaced machine
==============================================================

The machine was replaced again, with its build folder, so run r21's
stages were gone. Run r22 rebuilds both revisions from an empty build
folder, signs them off and runs their release bars. The base's stages
were built by ``make route`` and ``make final`` at commit b4370cc, whose
only change to the stage inputs is the thread count of the two long
routes (14, from 8 for the first route and 12 for the ECO stage's). Times
are wall-clock on this 15-core, 47 GB machine.

1. Stages to the final database
===============================

Every stage repeated the figures of runs r13, r17, r18 and r21, though
both routes ran at 14 threads, and the router's iterations gave the same
violation counts as at 8 and 12 threads. The final database's placement
equals run r18's (the layout picture script drew byte-identical PNG
files from both).

============================== ========== ========= ======= ============
Stage                          Setup (ps) Hold (ps) Buffers Time
============================== ========== ========= ======= ============
synthesis                      --         --        --      2.2 min
floorplan                      --         --        --      1.4 min
placement                      --         --        --      7.4 min
clock tree, after repair       +39.9      +2.4      4,468   3.3 min
global route, after repair     +18.1      +4.7      640     7.2 min
detailed route                 --         --        --      28.3 min
ECO round (repair and route)   +73.8      -3.6      1,173   46.4 min
held-wire round and its check  +73.8      +2.1      8       14.5 min
final report and GDS           +73.8      +2.1      --      4.8 min
============================== ========== ========= ======= ============

Setup is at the slow corner and hold at the fast corner, from each
stage's own timing summary; the ECO and held rounds' figures are
extracted, and times run from one stage's stamp to the next. From an
empty build folder to the final database took 1 hour 55 minutes (18:16
to 20:12), against about 6.5 hours for the same stages on the machine
before (runs r18 and r21).

The first detailed route (``5_2_route.log``) took 1,653 s at a peak of
31.7 GB, with 11.5 cores busy on average (18,075 s of user time):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15253.     (9 min)
   [INFO DRT-0199]   Number of violations = 1465.      (10.6 min)
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Took 1653 seconds: detailed_route ...

The ECO round and the held-wire round (``5_4_eco.log``,
``5_4_held_*.log``):

.. code-block:: text

   Timing fast  hold  worst    -29.1 ps  total     -213.8 ps     (routed database)
   [INFO RSZ-0046] Found 1401 endpoints with hold violations.
   ECO: 1173 cells added, 0 moved or resized by the repair
   ECO: wires of 69180 signal nets removed, 2215 clock nets kept
   [INFO DRT-0199]   Number of violations = 15572.   (iteration 0, 14.0 min)
   [INFO DRT-0199]   Number of violations = 0.       (iteration 6)
   ECO: repair and route took 43.7 minutes
   Timing fast  hold  worst     -3.6 ps  total       -4.6 ps
   ECO held: 8 cells added, 0 moved or resized by the repair
   ECO held: detailed_route took 1.2 minutes
   Check: against 5_4_held_start_check_drc.rpt, 0 markers new, 0 gone
   ECO ROUTE CHECK PASS
   Timing slow  setup worst     73.8 ps  total        0.0 ps
   Timing slow  hold  worst     11.1 ps  total        0.0 ps
   Timing fast  setup worst    265.9 ps  total        0.0 ps
   Timing fast  hold  worst      2.1 ps  total        0.0 ps

The machine, not the thread count, gave most of the gain: the first
route's iterations took 9 and 10.6 minutes here at 14 threads against
42 and 55 minutes at 8 threads on the machine before, more than the
ratio of threads.

2. Where the hold error after routing comes from
================================================

``make hold-estimates`` (``scripts/hold_estimates.tcl``, commit 825cdaf)
read the 5,337 endpoints with less than 15 ps of extracted hold slack at
either corner on the routed database (``5_3_fillcell.odb`` with the ECO
stage's extraction), then on placement and on global-route estimates,
and split each path into launch arrival, data delay and required time.
At the fast corner on global-route estimates (5th percentile, median and
95th percentile of extracted minus estimated, in ps):

============================== ======= ======= =======
Part                           5%      median  95%
============================== ======= ======= =======
launch clock arrival           -48.8   -42.0   -34.9
data delay                     -3.4    -0.4    0.0
required time                  -48.1   -40.9   -33.9
hold slack                     -9.8    -1.1    +2.2
============================== ======= ======= =======

The estimates put the clock arrivals about 40 ps late, almost alike at
launch and capture; the difference between the two, not the data
delay, moves hold slack by up to 10 ps. With the extracted clock
arrivals and the estimated data delay, the endpoints at or above 5 ps
that miss hold extracted fall from 42 to 10 at the fast corner (3 at
the slow one); the worst of the remaining ten is a fit SRAM write enable
(-15.8 ps extracted, +5.2 ps so estimated), and six are intake
registers whose data delay is 22 to 28 ps shorter extracted. So a flow
that routes the clock nets before the repair at global route would
leave about ten endpoints for the held-wire round, where the ECO round
now repairs 1,401 and routes every signal wire again. This was not
built; the table of every endpoint is ``hold_estimates.txt`` in the
build's reports.

Two properties of this OpenROAD that such a flow needs were tried on the
platform's small example design (gcd), not on this block. The detailed
router routes only nets that have guides and skips the others without a
message, so the clock nets can be routed alone after their signal nets'
guides are cleared; a later route keeps those wires only if they are
FIXED. ``read_spef -corner`` replaces every net's parasitics at that
corner (nets missing from the file are left with none), while ``read_spef
-name`` with the corner's name reads a clock-only SPEF into the
estimates, and a following hold repair kept the SPEF's values on the
nets it did not change.

3. Sign-off of the base
=======================

``make signoff-base SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` at commit
825cdaf on the final database of stages b4370cc (20:16 to 21:03, beside
the revision's layout; ``build/signoff/muskrat_tf``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 166 s
   PASS  routing      6 of 6 items passed, 887 s
   PASS  drc          3 of 3 items passed, 1554 s
   PASS  rtl          6 of 6 items passed, 1695 s
   SIGNOFF PASS muskrat_tf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The command took 28 minutes. It wrote its 16 figures to
``runs/signoff.csv``, and every one equals run r18's, so the file is
unchanged. The figures of its ``report.json``:

=========================== ============ ============ ============
Figure                      SS           TT           FF
=========================== ============ ============ ============
setup slack, func           +73.8 ps     +199.9 ps    +262.5 ps
setup slack, shift          +702.6 ps    +773.0 ps    +810.7 ps
hold slack, func and shift  +11.1 ps     +11.6 ps     +2.1 ps
=========================== ============ ============ ============

Setup and hold TNS are 0 in both modes at every corner. Clock latency
431 ps at SS, skew 167 ps, clock slew 46.1 ps, port skew 44.8 ps; power
90.5 mW (74.0 mW SRAMs); static IR drop 0.65% (4.53 mV); 73,947 placed
cells, cell area 11,135 um2; 0 DRC markers in the kit deck's judged
rules. The target's own checks then passed: floorplan check (and each of
its seven damaged copies failed), four-state run, clock report
(port-register offsets 44.8 ps SS and 17.9 ps FF against 52.0, no clock
pin on a trunk net), SLVT share 21.54% of 73,685 cells, and the scan
shift through all 17 chains on the reduced and on the full final
netlist (each failed on its copy with chain 7 cut).

The release bars, the command's own run with the arguments of ``make
release`` (``signoff run signoff/muskrat_tf.toml --release -j 8 --out
build/signoff/release_muskrat_tf``, 20:45 to 21:13):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS muskrat_tf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make base-views base-check-views`` (20:53 to 21:07) wrote the hand-off
views one session a corner and read them back: VIEWS CHECK PASS, and
each of the four damaged copies failed with its own message.

4. ECO revision
===============

The first ``make eco-layout`` (from 20:16, 12 router threads) was killed
by the kernel's out-of-memory killer at 20:47, in the router's second
iteration (32.2 GB resident), when the base's release run and views
were started beside it. It was started again at 21:09 with only the
release run's last check beside it.
The second run (21:09 to 21:59, ``6_0_eco_revision.log``) repeated run
r19's stage exactly:

.. code-block:: text

   ECO revision: 95 cells added, 2 of them flops, 22 removed, 0 moved, 0 resized
   ECO revision: 213 nets touched by the change; wires of 71415 more signal nets removed, 2213 clock nets kept
   ECO revision: 0 hold buffers on the new nets
   [INFO DRT-0199]   Number of violations = 15171.    (iteration 0, 12.0 min)
   [INFO DRT-0199]   Number of violations = 0.        (iteration 4)
   [INFO DRT-0267] cpu time = 06:42:24, elapsed time = 00:37:46, memory = 29101.77 (MB), peak = 32987.48 (MB)
   Timing slow  setup worst     75.7 ps  total        0.0 ps   (final report, extracted)
   Timing slow  hold  worst     12.5 ps  total        0.0 ps
   Timing fast  setup worst    265.7 ps  total        0.0 ps
   Timing fast  hold  worst      1.1 ps  total        0.0 ps

The router took 38 minutes at 12 threads (111 minutes in run r19 on the
machine before).

``make signoff-eco SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` at commit
92e4b64 (21:59 to 22:26 for the command, beside the revision's views):

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 173 s
           note: clock_tree: frozen.except allows 2 changes
   SIGNOFF PASS muskrat_tf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal run r19's, so ``runs/signoff.csv`` is unchanged again:

=========================== ============ ============ ============
Figure                      SS           TT           FF
=========================== ============ ============ ============
setup slack, func           +75.7 ps     +199.7 ps    +262.3 ps
setup slack, shift          +703.4 ps    +773.6 ps    +810.6 ps
hold slack, func and shift  +12.5 ps     +11.5 ps     +1.1 ps
=========================== ============ ============ ============

Setup and hold TNS are 0. Clock latency 431 ps, skew 167 ps, clock slew
46.5 ps, port skew 44.5 ps; 74,020 placed cells; 0 DRC markers in the
judged rules. The own checks passed: the scan shift of the revision's
reduced and full netlists (12,223 scan flops in 17 chains, each run
failing on its copy with chain 7 cut) and the SLVT share (21.54% of
73,758 cells). ``make eco-views eco-check-views`` read its views back:
VIEWS CHECK PASS, each damaged copy failed, clock to ``trk_out_tvalid``
718.5 / 559.9 / 467.3 ps at SS / TT / FF.

The release bars (``signoff run signoff/muskrat_tf_eco.toml --release -j
8 --out build/signoff/release_muskrat_tf_eco``, from 22:26):

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 1414 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS muskrat_tf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run`` in a clean clone of commit 92e4b64 with an empty home)
passed in 14 minutes beside this run.

5. What stands
==============

Both revisions are signed off and pass the release bars at commits of
this history, and release 1.0 is tagged on the commit that records
them. Nothing of the design or the flow's settings changed from runs r18
and r19 except the two routes' thread count, and the layouts and every
sign-off figure came out the same. Still open: the hold buffers (6,289
against 5,500), the revision's route of every signal wire, and the
incremental repair round.

==========================================================================
Run r26: bench checks of STATUS.IDLE against run control
==========================================================================

Run r26 is a bench run only. A one-line fault in ``intake_control`` passed
every test at commit 67a1649:

.. code-block:: text

   rtl/intake_control.sv, line 137
   intake_stopped <= (state == STOPPING) & ~run & trk_stopped & hit_stopped;   (design)
   intake_stopped <= (state == STOPPING) & ~run & trk_stopped | hit_stopped;   (fault)

With the fault, ``STATUS.IDLE`` follows the hit stream's stop rule alone:
it is set with ``RUN`` set and nothing in flight (the hit stream's rule
holds before the first stop and after each completed one), and, after
``RUN`` is cleared, once the hit stream has taken the stop event and the
pipeline is empty, while the track stream has yet to take it. The bench
read ``STATUS`` with ``RUN`` set only while traffic was in flight, and
waited for ``IDLE`` after a stop without asking whether the streams had
stopped when it was first set; in every stop sequence the track beats
followed the release at once, so the pipeline was busy until both
streams had stopped.

1. Tests added (commit b203b84)
===============================

Only the testbench and its cases changed; the RTL is that of 4d1a077.

- ``constants``: ``STATUS`` reads 0 just after ``RUN`` is set with nothing
  in flight, once after reset and once after a stop, and a write to
  ``CONST_DATA_LO`` there ends in ``apb_pslverr`` (port and register
  interface, sections 3.4 and 4.1).
- The stop hook of the bench takes an optional hold in cycles after
  ``RUN`` is cleared and reads ``STATUS`` throughout it, failing if
  ``IDLE`` is set while either stream has beats of the stop event still to
  take. After the release it fails if ``IDLE`` is first read set before
  both streams have taken their stop beats (before, only the counts 200
  cycles later were compared).
- ``run_stop`` gains two stops in which the hit stream has taken the whole
  stop event while the track source waits before it: events F, G, H
  (tags 30, 31, 0), tracks held after F and hits after G, held 600 cycles
  with ``STATUS`` read throughout; and events I, J, K (tags 1, 2, 3),
  tracks held before I's last beat and hits after J, with a 255-cycle gap
  before J's first track beat, in which I's results leave.

2. Results
==========

On the fault, in a scratch copy outside the repository with the tests of
b203b84 (``signoff run signoff/muskrat_tf.toml --only lock,design,bench``):

.. code-block:: text

   FAIL  bench        12 of 14 items passed
   fail run/test=constants: BENCH FAIL [34703700 ns, cycle 33369] register 004 reads 00000001, expected 00000000
   fail run/test=run_stop: BENCH FAIL [32583700 ns, cycle 31330] RUN cleared: STATUS.IDLE set with 3 of 6 track and 42 of 42 hit beats taken
   BENCH FAIL [34393700 ns, cycle 33071] RUN cleared: STATUS.IDLE set with 3 of 6 track and 43 of 43 hit beats taken

The first ``run_stop`` line is the held sequence, the last the gap
sequence, so each of the hook's two new checks fails on its own. With
the tests of 67a1649 the same copy passes the bench (14 of 14).

At b203b84, on the RTL as it stands:

- ``make bench``: 14 of 14; 33.99 cycles a track, 7,769 cycles, 15.34
  block words per 17 cycles (as in run r25).
- ``make eco-bench``: 16 of 16.
- ``make mutants``: coverage lines 99.80%, branches 99.10%; mutants
  96.67% (29 of 30 caught, 3 proved equivalent), control 95.0% (19 of 20);
  the survivors are the two of runs/r08_mutants.rst (``hit_select.sv:74``,
  ``duplicate_filter.sv:135``, the second counted among the control
  mutants).
- ``make eco-mutants``: coverage lines 99.41%, branches 99.11%; mutants
  96.67%, control 95.0%, the same two survivors.

CI (``.ci/run`` in a clean clone at b203b84 with an empty home) passed in
36 minutes, beside the base's rebuild. Commit 6e2d293 only moves the
draw of the three-event stops into one helper of the case generator;
every generated file is unchanged.

3. Base rebuilt and signed off again
====================================

No layout stage reads the testbench or its cases, but the sign-off
command's gate simulation runs them on the final netlist, and the build
folder of run r25 was not on this machine. ``make final`` at 6e2d293 from
an empty build folder took 272 minutes of wall clock, the first hour
beside CI. It reproduced run r25's stages: 15,021 violations after the
first route's first iteration; the routed database at -3.2 ps setup at
SS and -10.9 ps hold at FF on its extraction; after the ECO round
+22.7 ps setup at SS and -1.1 ps hold at FF; after the held round (13
nets, wires of 10 removed in its edit session) +22.7 ps setup and
+15.6 ps hold at SS, +232.5 ps setup and +7.5 ps hold at FF, all as in
run r25.

``signoff run signoff/muskrat_tf.toml -j 12`` on that database (41
minutes), compared with the recorded figures:

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS muskrat_tf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup in func mode +22.7 / +169.5 / +231.0 ps at SS / TT / FF, hold
+15.6 / +13.8 / +7.5 ps, TNS 0; power 90.57 mW; the same figures as run
r25. The project's own layout checks (floorplan, clock report, SLVT
share, scan shift) were not run on this database.

The ECO revision's layout (``make eco-layout``, about 70 minutes) was not
run again, so its gate simulation has not run with the new cases; its
bench on the RTL passes them (16 of 16).

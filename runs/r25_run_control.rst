==========================================================================
Run r25: run control fix, rebuild from synthesis and sign-off again
==========================================================================

Run r25 rebuilt both revisions from synthesis on, after an RTL change to
run control. The machine had been replaced, and its build folder with
it, so no database of run r23 or r24 was left to patch, and the change
went through a new run rather than an ECO on the frozen database. Times
are wall-clock on the 15-core, 47 GB machine; the stages ran at their
pinned thread counts (route 14, ECO rounds 8).

1. Run control: a stop that never reached IDLE
==============================================

With ``CTRL.RUN`` cleared, a track event whose hit event never arrived
waited at the hit search for a later hit event to discard it. Run control
stops the hit stream before any event after the stop event, so when the
hit source had skipped the stop event, or cut it so that the loader
dropped it as truncated, that later event never loaded, ``hit_search``
stayed busy and ``STATUS.IDLE`` never set. Every constant access was then
refused until ``RUN`` was set again or the core was reset.

Commit 4d1a077: ``intake_control`` registers that the hit stream alone has
stopped (stopping state, ``RUN`` clear, its stop rule met), and
``hit_search`` drops the head track while that holds with the hit intake
empty and no hit event loaded, complete or still being written. These are
the tracks that the next hit event would discard as behind. The ECO patch
applies unchanged but for the positions of its two ``hit_search`` hunks.

The ``run_stop`` case gained both sequences (a stop event that the hit
source skipped, and one whose last hit beat lacks ``hit_tlast``). On the
previous RTL, in a scratch copy outside the repository:

.. code-block:: text

   BENCH FAIL [58333700 ns, cycle 56090] STATUS.IDLE never set
   BENCH FAIL: 1 errors in test run_stop
   FAIL  bench        13 of 14 items passed

On the mended RTL both benches pass (``make bench``: 14 of 14, workload
trace matching its 224 recorded beats, 33.99 cycles a track; ``make
eco-bench``: 16 of 16), and so do mutants and coverage of both
(``make mutants``, ``make eco-mutants``; the two known survivors).

2. Base: the stages
===================

``make final`` from an empty build folder at the stage inputs of 4d1a077
(synthesis to the ECO stage) and 358947b (the held round and the final
database). Setup is at SS and hold at FF, from each stage's own timing
summary; the route's figures are the ECO stage's timing of the routed
database on its extraction, and the ECO and held rounds' are extracted.

============================== ========== ========= ======= ============
Stage                          Setup (ps) Hold (ps) Buffers Time
============================== ========== ========= ======= ============
clock tree, after repair       +4.6       +2.7      1,657   3.7 min
global route, after repair     -27.0      +5.0      99      5.4 min
detailed route                 -3.2       -10.9     --      35.0 min
ECO round (repair and route)   +22.7      -1.1      645     38.8 min
held round, release (r25)      +22.7      +7.5      5       22 min
============================== ========== ========= ======= ============

Run r23's were +39.9 / +2.7 / 2,221, +18.1 / +4.6 / 328, +73.4 / -10.9,
+74.6 / +3.9 / 846 and +74.6 / +4.6 / 3. The router's first iteration
left 15,021 violations (r23: 14,951), and it ended at 0 in 35.0 minutes
at 14 threads (31.7 GB peak). The ECO round's 645 cells are its hold and
setup repair together (the repair's last pass reports 2 hold buffers,
``RSZ-0032`` counts that pass only).

The worst setup path of the routed database, before the ECO stage's
repair, runs from the hit intake's read pointer through the beat layer
decode to a loader write-buffer clock gate enable (a scratch timing run on
the route's extraction, outside the repository):

.. code-block:: text

   u_hit_search/u_loader/g_buffer[3].g_entry[1].u_entry_gate/u_icg/ENA  -3.24 (VIOLATED)
   u_hit_search/u_loader/g_buffer[3].g_entry[0].u_entry_gate/u_icg/ENA  16.40 (MET)
   u_hit_search/u_loader/g_count[3].g_slot[13].u_load_gate/u_icg/ENA    41.58 (MET)

The ECO stage's setup repair lifted it, and the sign-off command reads the
same path as the worst at +22.7 ps. The path does not pass through the
run control change, whose new logic lies between registers; the change of
placement that one more flop and a few gates brought is its likely
cause, which was not studied further.

3. Held-wire round
==================

First try, the held round as it stood (``make final`` at 4d1a077's flow):

.. code-block:: text

   Timing fast  hold  worst     -1.1 ps  total       -1.1 ps        (extraction)
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
           0 |   0 |   0 | 0 | +0.0% |  -1.087 |  -1.087 | u_fit/write_data[36]$_DFFE_PP_/D
       final |   0 |   0 | 0 | +0.0% |   7.516 |   0.000 | u_hit_input/u_intake/g_entry[1].data_q[25]$_DFF_P_/D
   ECO held: 0 cells added, 0 moved or resized by the repair

Once ``global_route -start_incremental`` has run, ``repair_timing`` reads
estimated parasitics, on which the worst endpoint stood at +7.5 ps, so it
repaired nothing and the final database would have kept -1.1 ps at FF.
Commit 341495f lists the endpoints under the margin on the extraction
first, and gives each one that the repair left alone the smallest delay
cell whose estimated delay lifts the extracted slack over the margin
with setup met:

.. code-block:: text

   ECO held: 5 endpoints under the margin on the extraction
   ECO held: HB1xp67_ASAP7_75t_L at u_extrapolator/write_data[36]$_DFFE_PP_/D, hold 1.9 ps extracted, 11.7 ps expected
   ECO held: HB1xp67_ASAP7_75t_L at u_fit/check_track_first$_SDFF_PP0_/SI, hold 6.6 ps extracted, 22.2 ps expected
   ECO held: HB1xp67_ASAP7_75t_L at u_fit/u_fit_mem4/u_macro/addr_in[0], hold 1.1 ps extracted, 23.7 ps expected
   ECO held: HB1xp67_ASAP7_75t_L at u_fit/write_data[36]$_DFFE_PP_/D, hold -1.1 ps extracted, 8.8 ps expected
   ECO held: HB1xp67_ASAP7_75t_L at u_hit_search/g_layer[3].u_scanner/prediction[3]$_DFFE_PP_/D, hold 5.3 ps extracted, 15.2 ps expected

Its held-wire route then left one new marker, and the round's check failed:

.. code-block:: text

   Check: new marker {Corner Spacing} { net:u_fit/_0168_ net:u_fit/_0800_} {(164.2860, 215.3260) - (164.3040, 215.3290) on Layer M3}
   ECO ROUTE CHECK FAIL: 1 new checker markers

This is the fault that held wiring read as special wiring leaves (runs r18
to r20). Commit 358947b makes both revisions' held rounds release rounds
with the kept wires held as FIXED wiring, as the revision's touched-net
round of run r24. The base's passed after its first pass:

.. code-block:: text

   ECO crop: pass 1, 13 nets to route, 381 guides, region 10019 of 85264 tiles of 1 um (11.8%)
   ECO crop: detailed_route took 9.9 minutes
   ECO crop: 0 router markers
   ECO crop: 0 of 2967 fixed nets changed by the router
   ECO probe: 0 new markers
   ECO ROUTE CHECK PASS
   release round 5_4_held: passed after pass 1, 22 min

Timing after the splice, on its extraction: setup +22.7 ps at SS and
+232.5 ps at FF, hold +15.6 ps at SS and +7.5 ps at FF.

4. Sign-off of the base
=======================

``make signoff-base SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` at 358947b
(46 minutes with the own checks, beside the revision's layout):

.. code-block:: text

   SIGNOFF PASS muskrat_tf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=65951 cell_area_um2=11013 wire_length_um=4.2276e+05 power_mw=90.57
            setup_slack_ns=0.022747 hold_slack_ns=0.007516

============ ========= ========= =========
Slack (ps)   SS        TT        FF
============ ========= ========= =========
setup func   +22.7     +169.5    +231.0
setup shift  +664.0    +766.2    +821.4
hold         +15.6     +13.8     +7.5
============ ========= ========= =========

The worst setup path at SS is the loader's clock gate enable above; the
worst hold at FF is an intake register (``edge_data[25]`` to
``g_entry[1].data_q[25]``). Clock: 118.8 ps skew and 438.7 ps mean
insertion at SS, 88.3 and 272.8 ps at FF, slew 38.7 ps, port-register
offset 30.7 ps at SS (bound 52.0). IR drop 0.64%, power 90.6 mW, 0 DRC
markers on the kit's deck, routing pass, 61,461 logic cells, coverage
99.8% of lines and 98.9% of branches, mutants 29 of 30 and 20 of 20. The
own checks pass: floorplan and scan targets (12,222 scan flops in 17
chains), four-state run, clock report, SLVT share 22.29% of 70,573 cells,
scan shift on the reduced and the full netlist, each with its failing
copy.

5. ECO revision
===============

``make eco-synth`` and ``make eco-layout`` at 358947b on the base's final
database. The patch mapped as before: 96 cells added (2 flops), 22
removed, 0 moved or resized, 213 nets touched (run r24: 95 added).

The first layout run was killed by the kernel for lack of memory in its
touched-net round's first pass (``Out of memory: Killed process
(openroad.bin) ... anon-rss:19647752kB``), with the base's sign-off run
at 6 jobs and the round's own checker (14.4 GB) beside it; the stage
then fell back to its route of every signal wire, which was stopped.
Run again once the base's sign-off had passed its larger steps, with the
router held (SIGSTOP) while each round's start checker ran:

.. code-block:: text

   pass 1  215 nets  fixed    router 19.2 min (20.4 GB peak), 5 markers, 4 held nets freed
   pass 2    9 nets  special  router  0.7 min, 0 markers; probe: 10 new markers, 9 held nets
                              freed (one of them the clock net clknet_leaf_425_clk_regs)
   pass 3   11 nets  fixed    router  7.8 min, 0 markers; probe: 0 new markers
   ECO ROUTE CHECK PASS
   release round 6_1_touched: passed after pass 3, 43 min

Timing after the splice, on its extraction: setup +22.6 ps at SS and
+233.2 ps at FF, hold +19.7 ps at SS and +3.9 ps at FF. The held round
that follows found 15 endpoints under 7 ps at FF (hit search head
registers, two fit SRAM address pins), and its repair and the delay
cell step added 26 cells (12 of them delay cells at endpoints that the
repair left), and routed 54 nets in one pass (router 11.1 minutes, 0
markers, probe clean, check pass, 26 minutes): setup +22.6 ps at SS,
hold +7.0 ps at FF on its extraction.

6. Sign-off of the ECO revision
===============================

``make signoff-eco SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` at 358947b (27
minutes for the command):

.. code-block:: text

   SIGNOFF PASS muskrat_tf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.022571 hold_slack_ns=0.007016 cells_added=122 cells_removed=22
            cells_moved=0 cells_resized=0 nets_rerouted=298 drc_violations=0
            clock_skew_ns=0.119291 clock_latency_ns=0.438758 port_skew_ns=0.031151 clock_slew_ps=54.294

============ ========= ========= =========
Slack (ps)   SS        TT        FF
============ ========= ========= =========
setup func   +22.6     +169.9    +230.3
setup shift  +664.0    +766.2    +818.8
hold         +19.8     +13.8     +7.0
============ ========= ========= =========

The frozen check finds no change to the clock tree, pins, pin order or
outline. The clock slew rose from the base's 38.7 ps to 54.3 ps (limit
60 ps), most likely on the clock leaf net that the touched-net round freed
and routed again; that net's slew was not read separately. Own checks:
pass (scan shift through the revision's chains, reduced and full netlist, 12,224 scan flops in chains, each failing on its cut copy; SLVT share 22.28% of 70,673 cells). Hand-off views (``make eco-views eco-check-views``):
VIEWS CHECK PASS, each of 4 damaged copies fails, clock to
``trk_out_tvalid`` 818.8 / 616.8 / 500.5 ps (base 819.0 / 617.1 / 500.7).

7. Release bars, CI and what was not run
========================================

The base's release run (``signoff run signoff/muskrat_tf.toml --release
-j 3``, on the recorded figures, beside the revision's layout, 51
minutes):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS muskrat_tf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The revision's release run (``signoff run signoff/muskrat_tf_eco.toml
--release -j 10``, alone on the machine, 20 minutes) gave ``SIGNOFF PASS muskrat_tf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``. CI (``.ci/run`` in a clean clone at f9798ec with an empty
home) passed in 14 minutes, beside the revision's layout stage and the
base's release run. The base's hand-off views were built one session a
corner and read back (VIEWS CHECK PASS, each of 4 damaged copies fails;
clock to ``trk_out_tvalid`` 819.0 / 617.1 / 500.7 ps at the slow,
typical and fast corners).

Not studied: the cause of the lower setup margin (+22.7 ps, against +71.3
ps in run r23), and why the revision's touched-net round left its FF hold
at +3.9 ps before its held round.

===================================================
Run r15: hold repair rounds with the block rerouted
===================================================

Run r15 takes the routed and filled database of run r13 (stages to detailed
routing unchanged, content digests kept) and closes its hold misses in the
ECO stage by repairing on the extracted routed database and routing the
signal wires again on the guides that the database keeps. Run r14 showed
that this OpenROAD does not converge when it keeps the unchanged wires
(runs/r14_eco_round.rst), while a route of the whole block converged in
run r13; the stage now takes the second way. Both rounds run in ``make eco``
at 12 router threads, fixed in the scripts.

1. First round (commit 648783a, ``flow/eco.tcl``)
=================================================

The round extracts the routed database, times it at SS and FF, repairs
hold with a margin of 8 ps on those parasitics, legalizes the new buffers
with every other cell locked and a free site on each side, removes every
signal wire, the clock nets' too, and routes the block again on the kept
guides. Lines from ``5_4_eco.log``:

.. code-block:: text

   Timing slow  hold  worst    -30.3 ps  total      -53.4 ps     (routed, r13)
   Timing fast  hold  worst    -29.1 ps  total     -213.8 ps
   [INFO RSZ-0046] Found 999 endpoints with hold violations.
   ECO: 809 cells added, 0 moved or resized by the repair
   Timing slow  hold  worst     11.6 ps  total        0.0 ps     (repair's estimate)
   Timing fast  hold  worst      8.0 ps  total        0.0 ps
   ECO: wires of 71757 nets removed
   [INFO DRT-0199]   Number of violations = 15303.     (iteration 0, 29.5 min)
   [INFO DRT-0199]   Number of violations = 1398.      (iteration 1, 36.8 min)
   [INFO DRT-0199]   Number of violations = 626.       (iteration 2, 10.2 min)
   [INFO DRT-0199]   Number of violations = 12.        (iteration 3, 4.9 min)
   [INFO DRT-0199]   Number of violations = 0.         (iteration 4)
   [INFO DRT-0267] cpu time = 14:12:27, elapsed time = 01:21:37, memory = 28035.29 (MB), peak = 32728.82 (MB)
   ECO: repair and route took 89.5 minutes
   Timing slow  setup worst     76.0 ps  total        0.0 ps     (extracted after the round)
   Timing slow  hold  worst      8.6 ps  total        0.0 ps
   Timing fast  setup worst    266.2 ps  total        0.0 ps
   Timing fast  hold  worst     -7.8 ps  total      -14.1 ps
   ECO: capacitance violations 0, slew violations 0

The router converged as in run r13 (0 violations after five iterations)
in 82 minutes at 12 threads against 127 at 8. Four endpoints missed hold at
FF after it (``5_4_hold_eco1_fast.rpt``):

.. code-block:: text

   u_fit/u_fit_mem1/u_macro/ce_in (fakeram7_2048x39)  378.48  370.64   -7.84 (VIOLATED)
   u_fit/u_fit_mem3/u_macro/we_in (fakeram7_2048x39)  378.36  373.64   -4.72 (VIOLATED)
   u_fit/u_fit_mem1/u_macro/we_in (fakeram7_2048x39)  378.48  377.65   -0.83 (VIOLATED)
   u_track_input/u_intake/next_tag[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  293.54  292.85   -0.69 (VIOLATED)

Three are fit SRAM inputs. Their required time rose by 7.6 ps against the
routed database of r13 (370.87 ps to 378.48 ps at ``u_fit_mem1``), because
the SRAMs' clock nets were routed again with the rest, and the repair had
seen the old clock arrival. The other endpoints, whose clocks moved less,
fell by at most 8.7 ps from the repair's 8 ps margin. The hold buffers of
the round (809) bring those after the tree to 640 + 809 = 1,449, over the
1,000 that the specification's size section budgets.

2. Second round (commit a671d14, ``flow/eco_second.tcl``)
=========================================================

The second round reads the first round's database and extraction under
their own names (``5_4_eco1.odb``, ``5_4_eco1.spef``), repairs with the same
8 ps margin, and removes every signal wire but keeps the 2,215 clock nets'
wires, so that the clock arrivals that the repair sees stay.

.. code-block:: text

   [INFO RSZ-0046] Found 153 endpoints with hold violations.
   ECO second round: 119 cells added, 0 moved or resized by the repair
   Timing fast  hold  worst      8.0 ps  total        0.0 ps     (repair's estimate)
   ECO second round: wires of 71040 signal nets removed, 2215 clock nets kept
   [INFO DRT-0199]   Number of violations = 15295.     (iteration 0, 36.4 min)
   [INFO DRT-0199]   Number of violations = 2000.      (iteration 1, 44.4 min)
   Metal Spacing      M1 349   M2 506   M3 104 ...
   [INFO DRT-0199]   Number of violations = 1476.      (iteration 2, 22.6 min)
   Metal Spacing      M1 344   M2 501   M3 53 ...
   [INFO DRT-0199]   Number of violations = 23.        (iteration 3, 11.2 min)
   [INFO DRT-0199]   Number of violations = 4.         (iterations 4 and 5, M2 spacing)
   [INFO DRT-0199]   Number of violations = 0.         (iteration 6, 8.1 min)
   [INFO DRT-0267] cpu time = 21:55:36, elapsed time = 02:05:40, memory = 28962.48 (MB), peak = 32816.32 (MB)
   ECO second round: repair and route took 132.8 minutes
   Timing slow  setup worst     73.1 ps  total        0.0 ps     (extracted after the round)
   Timing slow  hold  worst      9.0 ps  total        0.0 ps
   Timing fast  setup worst    263.5 ps  total        0.0 ps
   Timing fast  hold  worst      2.3 ps  total        0.0 ps
   ECO second round: capacitance violations 0, slew violations 0

Hold is met at both corners of the flow's extracted timing, worst at FF
``u_fit/write_data[36]/SI`` (+2.3 ps) and ``u_fit/u_fit_mem3/u_macro/we_in``
(+4.5 ps), so the repair's 8 ps margin gave up to 5.7 ps to the new route.
The router took longer than in the first round (126 minutes against 82):
with the clock wires kept, iterations 0 to 2 ran in the router's
incremental mode, which leaves every kept wire in place, and 344 M1 and
501 M2 spacing markers stood through them, as in run r14, until the
router's later iterations, which may rip up any net with a marker, cleared
them. Iterations 0 and 1 also shared the machine with a CI run (4 jobs)
and, for 25 minutes, with a sign-off run (see below).

3. Sign-off
===========

``make signoff-base SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` at commit
9e9f754 (stages at a671d14; ``signoff/pending`` emptied first), 52 minutes
for the command, ``build/signoff/muskrat_tf``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 514 s
   PASS  clocks       16 of 16 items passed, 1339 s
   PASS  routing      6 of 6 items passed, 1658 s
   PASS  drc          3 of 3 items passed, 2067 s
           note: the deck ran on 180 of the die's 900 windows; --seed draws others
           note: 58524 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  rtl          6 of 6 items passed, 3089 s
   SIGNOFF PASS muskrat_tf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of its ``report.json``:

=========================== ============ ============ ============
Figure                      SS           TT           FF
=========================== ============ ============ ============
setup slack, func           +73.1 ps     +195.8 ps    +258.6 ps
setup slack, shift          +703.4 ps    +773.5 ps    +810.4 ps
hold slack, func and shift  +9.0 ps      +11.7 ps     +2.3 ps
clock arrival, clk          431 ps       327 ps       268 ps
=========================== ============ ============ ============

Clock skew 167 ps, clock slew 45.9 ps, port skew 43.7 ps; power 90.5 mW
on the workload (SRAMs 74.0 mW, estimates), IR drop 0.65% (4.53 mV);
utilization 57.53%, cell area 11,117 um2, wire 426,870 um, 663,909 vias;
DRC 0 markers, router violations 0. ``runs/signoff.csv`` was renewed by
the run (hold slack -0.030349 ns to +0.002338 ns, setup 0.078152 to
0.073104 ns, cell area 11,049 to 11,116.7 um2, wire 426,541 to 426,870 um).

The same target then ran the project's own checks on the final database:
floorplan and scan targets (FLOORPLAN CHECK PASS, and each damaged copy
fails), clock-gate model and four-state reset run (pass, and fail with a
reset removed), clock report (pass, below; fails on a copy with a sink on
a trunk net), SLVT share (21.62% of 73,432 cells, SLVT 15,873 and LVT
57,559; fails at a 10% limit) and the scan shift through all 17 chains on
the reduced netlist (pass; fails with chain 7 cut). The full
netlist's scan shift (73,708 of 259,946 cells kept, 131 cell models)
passed through all 17 chains and fails with chain 7 cut. The whole target
took 76 minutes and ended without error.

.. code-block:: text

   clock  corner registers    min_ps   mean_ps    max_ps  skew_ps  ports  offset_ps bound_ps  result
   clk    slow       12130     380.1     431.0     546.8    166.7    573       43.7     52.0  pass
   clk    fast       12130     234.3     268.3     361.4    127.1    573       17.5     52.0  pass
   clock pins on trunk nets: 0
   CLOCK REPORT PASS

The base's hand-off views were built from this final database and read
back (``make base-views base-check-views``, 18 minutes): VIEWS CHECK PASS,
and each of the four damaged copies fails.

4. Hold buffers
===============

========================== ======== =========================================
Step                       Buffers  Source
========================== ======== =========================================
clock tree                 4,468    run r13, ``make hold-classes``
global route               640      run r13
ECO stage, first round     809      ``5_4_eco.log``
ECO stage, second round    119      ``5_4_eco2.log``
in all                     6,036    budget 5,500 (specification, size section)
========================== ======== =========================================

The budget of 1,000 buffers after the tree assumed a repair on the routed
database at a 5 ps margin (243 buffers in run r14) with the unchanged
wires kept. Routing every signal wire again needs the 8 ps margin, and
the first round's clock wires moved the SRAM arrivals, so the two rounds
took 928. The count is over the budget; this is listed in the README.

5. What was not done
====================

- The markers that the router finds on an unchanged routed database (run
  r14) were not located: a check of the routed database with the router's
  checker (``drt::check_drc``) needed about 20 GB and was stopped to give
  the memory to the first round. The incremental round that keeps the
  unchanged wires (``make eco-repair-trial``) is therefore still not
  converged, and the closure work's target of a few hundred buffers routed
  in under 30 minutes is not met: each round here routes the whole block
  (82 minutes at 12 threads).
- A sign-off run of the first round's final database was started beside the
  second round's router and stopped after 7 checks had passed (size, design,
  structure, placement, crossings, LVS, equivalence), since the two together
  left 3 GB of the machine's 47 free.
- The ECO revision's layout stage (``make eco-layout``, commit a9402e4)
  was started on this run's final database after the sign-off command had
  passed. It added 95 cells (2 flops), removed 22 whose outputs were no
  longer read, and moved or resized none; its route was still in its
  first iteration when the session's records were written, so the ECO
  revision has no GDS, views or sign-off run from this run.

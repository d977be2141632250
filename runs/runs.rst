===========
Run table
===========

Every run that decided something is listed below, with the stage it
reached and its figures. Slack is at the slow corner for setup and the fast
corner for hold, from the flow's own report of that stage (ideal clocks
before the clock tree). Area is the flow's design area, cells and macros
together. A dash marks a figure that the stage does not give.

===== ======= ============== ========= ========== ========= ======== ===== ==========
Run   Commit  Stage reached  WNS (ps)  TNS (ps)   Hold (ps) Overflow DRC   Area (um2)
===== ======= ============== ========= ========== ========= ======== ===== ==========
r01   bc2ee3d synthesis      --        --         --        --       --    47,578
r02   bc2ee3d global place   +79.62    0          -12.06    --       --    --
r03   55219b9 detailed place -51.22    -3,307.78  --        --       --    --
r04   f4f8fb1 detailed place +40.56    0          -12.74    --       --    46,935
r05   35498f9 global route   -5.4      -6.4       -75.5     0        --    --
r07   9e6be83 global route   -10.1     -46.1      -10.0     0        --    --
r09   d07047d global route   +10.2     0          -9.3      0        --    46,944
r10   fac8b8c GDS, sign-off  +55.4     0          -24.3     0        0     48,416
r11   cbdc57f global route   +7.8      0          +5.0      0        --    --
r13   2fa548d GDS, sign-off  +78.2     0          -29.1     0        --    --
r14   a8863ac ECO route      --        --         --        --       --    --
r15   a671d14 GDS, sign-off  +73.1     0          +2.3      0        0     --
r16   4f1f380 ECO GDS, views --        --         --        --       --    --
r17   ef0b4ad ECO route      +78.2     0          -29.1     0        --    --
r18   f9cbd4d GDS, sign-off  +73.8     0          +2.1      0        0     --
r19   a3d3289 ECO sign-off   +75.7     0          +1.1      0        0     --
r20   6caa937 trial sign-off +73.8     0          +2.1      0        13    --
r21   a3d3289 detailed route +18.1     0          +4.7      0        0     --
r22   b4370cc GDS, release   +73.8     0          +2.1      0        0     47,814
r23   0a48005 GDS, release   +71.3     0          +4.6      0        0     47,702
r24   cb415b2 ECO sign-off   +71.2     0          +3.3      0        0     47,710
r25   358947b GDS, sign-off  +22.7     0          +7.5      0        0     47,692
r26   6e2d293 GDS, sign-off  +22.7     0          +7.5      0        0     47,692
===== ======= ============== ========= ========== ========= ======== ===== ==========

Runs r01 and r02 are at 16 fit lanes, the others at 8. Runs r06 and r08
measured no stage of their own (the clock-tree study and the mutant runs).
Run r10 is the first to reach GDS. Its slack is the sign-off command's
(extracted, func mode), its DRC count is the command's on the kit's deck,
and its area is the cell area after routing plus the macros. Run r13 is
the first whole rebuild from an empty build folder (runs/r13_closure.rst);
its slack is the ECO stage's on extracted parasitics at SS and FF, and the
sign-off command's figures are in its record. Run r12 was lost with its
machine during detailed routing. Run r14 is two rounds of an incremental
hold repair on r13's routed database (runs/r14_eco_round.rst), both
stopped in detailed routing with 1,166 and 1,427 router markers after the
second iteration; the base stays at r13. Run r15 closes hold on r13's
routed database with two repair rounds, each routing the signal wires
again on the kept guides (runs/r15_hold_rounds.rst); its slack is the
second round's on extracted parasitics at SS and FF, and its DRC count is
the sign-off command's.
Run r16 is the ECO revision's layout on r15's final database
(runs/r16_eco_revision.rst); its files were lost with the machine before
its sign-off runs ended, and its slack was not copied down. Run r17 is
the rebuild from an empty build folder (runs/r17_rebuild.rst): its stages
to detailed routing repeat r13's figures, its slack is the extracted
routed database's before repair, and its incremental ECO round was
stopped in the router's second iteration. Run r18 closes hold on the same
routed database with one ECO round and a held-wire round
(runs/r18_held_round.rst); its slack is the held round's on extracted
parasitics at SS and FF. Run r19 is the ECO revision's layout on r18's
final database (runs/r19_eco_revision.rst); its slack and DRC count are
the revision's sign-off run's. Run r20 is the release round on r18's
final database (runs/r20_release_round.rst); its slack and DRC count are
the sign-off command's slack and drc checks on the first trial's third
pass (13 corner-to-corner markers; no stage reads it). Run r21 is the rebuild on a
replaced machine (runs/r21_rebuild.rst): its slack is the global route's
after repair, and its DRC count the router's last iteration. Run r22 is
the rebuild, sign-off and release of both revisions on the next machine
(runs/r22_rebuild.rst); its slack and DRC count are the base's sign-off
run's, and its area the cell area after routing plus the macros. Run r23
is the clock-first trial and the rebuild from the tree on with the kit's
delay cells in every hold repair (runs/r23_delay_cells.rst); its slack,
DRC count and area are taken as run r22's. Run r24 is the repair round
with the kept wires held as FIXED regular wiring, as a trial on r23's
final database and as the ECO revision's route of its touched nets
(runs/r24_fixed_round.rst); its slack, DRC count and area are the
revision's sign-off run's (cell area plus macros); the trial's result
passed the sign-off command's slack, drc and routing checks (+71.3 ps,
+4.4 ps). Run r25 rebuilt both revisions from synthesis after the run
control fix in the RTL (runs/r25_run_control.rst); its figures are the
base's sign-off run's, and its area the cell area plus macros. Run r26
added bench checks and rebuilt the base from an empty build folder at
6e2d293 with the same RTL and flow (runs/r26_stop_status.rst); its
figures are the flow's held round and the sign-off command's, equal to
run r25's. Run r20's trials ran at
commits that are not in the history; 6caa937 holds the last version of
their scripts (see the run record).
The hold misses of r02 and r04 are the fit macros' 50 ps hold requirement
with ideal clocks, and those of r05 to r09 are after the clock tree at the
fast corner. The area of r09 is the design area of the CI placement at
that commit.

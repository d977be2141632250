# Muskrat-TF

Muskrat-TF is the second-stage track fitter of one tower of a track trigger.
It takes fitted 8-layer tracks from the first stage, predicts where each
track crosses four extra layers, searches those layers' hit banks for the
nearest hit, refits all 12 layers with a linear fit, removes duplicate
tracks and sends the results on. The block is `muskrat_tf`, implemented flat
in ASAP7 at 962 MHz with 14 SRAM macros, from hand-written SystemVerilog
through OpenROAD-flow-scripts with the project's own floorplan, grid, scan
and clock scripts.

![Routed layout, run r13](runs/r13_routed.png)

The picture is the final database of run r13, drawn by
`scripts/layout_picture.py`: the ten 2048x39 SRAMs along the south edge,
the four hit banks along the north edge, and the standard cells coloured by
unit.

## Status

The design is **not signed off**. Run r13 rebuilt the block from an empty
build folder to GDS with `make` and ran the whole sign-off command on it
(runs/r13_closure.rst). Setup is met at every corner in both modes, and
27 checks pass, among them clocks, electrical limits, routing, LVS, DRC
(0 markers on the kit's deck, 180 of 900 windows), power, IR drop,
equivalence, gate simulation, bench, coverage, mutants and the goals. Six
are not applicable (frozen, antenna, rebuilt, levels, faults, and record,
whose figures this run wrote to `runs/signoff.csv`). The one miss, in
`signoff/pending`, is hold after routing, -30.3 ps at SS and TT and
-29.1 ps at FF on 3 to 42 endpoints, which r13's trial of a repair on the
routed database could not fix: it extracted the database in the repair's
own session, which drops the router's patches, and the router then met
597,640 markers. The verdict was
`SIGNOFF OPEN muskrat_tf (not signed off): 27 passed; open: slack`.

A first final database of the same run lost the router's patches, because
the ECO stage wrote it after extraction (37,000 minimum-area and 3,300
corner-spacing markers, 20 M2 shapes missing from the GDS). Commit 2fa548d
writes it first, and the final stage and the sign-off run were repeated.

Run r14 (runs/r14_eco_round.rst) takes the hold misses on by an incremental
round on r13's routed database (`make eco-repair-trial`): 243 hold
buffers, with the wires of the changed nets and of their neighbours' nets removed and
routed again while every other net keeps its wires. The router now keeps
those wires, but each of its iterations sweeps the whole die in about
43 minutes at 8 threads, and after two iterations 624 M1 and 530 M2
spacing markers stood in both rounds whatever the new cells' placement,
with one scan input left without pin access; the router finds the same
markers on the routed database with nothing changed. The rounds were
stopped, so r13's figures stand in the table and the hold miss stays
open. The ECO stage records the extracted timing as in r13, and `make` at
the newest commit reuses r13's stages.

The ECO revision (`CTRL.SKIP_MARKED`) passes its function checks, and its
layout stage added its cells to a clock-tree database, but it has not been
routed: its route takes the same incremental step, which has not
converged on this block. It has no GDS and no sign-off run. `make views`
and `make check-views` cover both revisions; the base's views were built
and read back in r13. Release 1.0 has not been made, since the ECO
revision has had no whole run.

The RTL is frozen at commit f4f8fb1, the last change to `rtl/`. The core
was sized from 10,156 um2 of cells, estimated from the synthesized 8-lane
netlist with every flop counted as its scan twin, and 36,678.74 um2 of
macros, which at the specification's starting utilization of 56% is a
square of 289.17 um on a die of 291.33 um. The placed database at freeze
holds 9,863 um2 of cells, a starting utilization of 55.66% (floorplan
check). From here on an RTL change needs a reason from a report, a review
row or a failing test, given in its commit.

The table gives every target against its measured result, with the commit
and run that produced it. Run r13 built its stages at commits d41565a
(synthesis to placement), a739078 (clock tree to detailed route) and
2fa548d (ECO stage and final), each stage keyed by the content of its
inputs, so `make` at the newest commit reuses all of them. CI (`.ci/run`,
a clean clone with an empty home) passed at commits 5610fcd in 36 minutes,
6660ab2 in 35 and 5b7a5e1 in 39 (beside a router run at 8 threads).

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | setup slack >= 0 | +78.2 ps SS, +214.4 ps TT, +271.7 ps FF; shift +701.3 ps SS; TNS 0 | 2fa548d, r13 | closed |
| Hold at every corner, FF included | >= 0 | -30.3 ps SS (3 endpoints), -30.3 ps TT (5), -29.1 ps FF (42), both modes | 2fa548d, r13 | open: pending row |
| Hold buffers | 5,500 (specification section 10, derived again) | 4,468 after the tree, 640 at global route, 5,108 in all | a739078, r13 | closed against the new budget |
| One-cycle hit-search loop | met in one cycle, one bank read a step | setup met after routing; assertion and trace pass in the bench | 2fa548d, r13 | closed |
| Sustained rate | at most 34 cycles a track (8 lanes) | 33.99 | 2fa548d, r13 bench | closed |
| Die area | at most 84,874 um2 | 84,873 um2 (291.33 um square) | 2fa548d, r13 | closed |
| Logic cells | plan 52,000, size bar 78,000 | 61,623 at 8 lanes | 2fa548d, r13 | closed (size check) |
| Starting utilization | 56% | 55.66% placed | d41565a, r13 | closed |
| SLVT share | at most 35% of cells | 21.89% of 72,504 cells after routing | 2fa548d, r13 | closed |
| Utilization, cell area | 56% starting | 57.45% after routing, cell area 11,049 um2, wire 426,541 um | 2fa548d, r13 | measured |
| Floorplan, scan and port-buffer targets | pin sides, macro row, chains within 10%, a buffer at every port | pass; chains 758 to 759 and 91; fails on each of 7 damaged copies | d41565a, r13 | closed |
| Port-register clock offset | within 52.0 ps of the mean | 44.5 ps SS, 17.7 ps FF after routing (own report); sign-off clocks pass | 2fa548d, r13 | closed |
| Clock pins on trunk nets, clock slew | none; at most 60 ps | none (5 moved to leaves at the tree); sign-off clocks pass | 2fa548d, r13 | closed |
| Capacitance, slew, port buffers | within Liberty, a buffer at every port | sign-off electrical pass | 2fa548d, r13 | closed |
| Clock skew and insertion | reported | 165 ps skew and 430 ps mean at SS, 126 ps and 268 ps at FF | 2fa548d, r13 | measured |
| Testbench, workload trace, coverage, mutants | pass | bench 14 of 14, coverage and mutants pass (two known survivors) | 2fa548d, r13 | closed |
| Gate simulation, equivalence, size, structure, crossings | pass | pass on the final netlist | 2fa548d, r13 | closed |
| DRC, routing | clean | 0 markers on the kit deck (180 of 900 windows; 58,382 markers in 17 rules that stock blocks break, not judged); routing pass (router's checker afresh, opens, shorts) | 2fa548d, r13 | closed |
| LVS | clean | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | 2fa548d, r13 | closed |
| IR drop, power | 3% per rail; workload power | 0.65% (4.53 mV) static; 90.5 mW on the workload, of which 74.0 mW SRAMs | 2fa548d, r13 | closed (estimates) |
| Scan shift, four-state reset run | pass | all 17 chains shift on the full final netlist and on the reduced one; four-state pass; each fails on its damaged copy | 2fa548d, r13 | closed |
| Detailed routing | clean, in reasonable time | 0 violations after 7 iterations, 127 min at 8 threads, 30.2 GB | a739078, r13 | closed; run time open |
| Repair on the routed database | a few hundred buffers routed in 30 min | 243 buffers, 2,263 nets routed again; pin access 9 min, then about 43 min an iteration; 4,590 markers after the first iteration, 1,427 after the second, of them 624 M1 and 530 M2 spacing markers that stood in both rounds; stopped | a8863ac, r14 | open |
| Whole sign-off run, base | SIGNOFF PASS | SIGNOFF OPEN muskrat_tf (not signed off): 27 passed; open: slack | 2fa548d, r13 | open: hold |
| ECO revision | SIGNOFF PASS | lock, design, bench, coverage and mutants pass on its RTL (29 of 30 mutants); layout stage not routed, no GDS, views or sign-off run | 6081059 | open |
| Hand-off views, base | built and read back | GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of both modes built from the final database in 6 minutes; read back: VIEWS CHECK PASS, and each of 4 damaged copies fails | 2fa548d, r13 | closed for the base |

The sign-off command is run on each revision's final database by
`make signoff`; in run r13 its parts were started by hand side by side
(the command with `--record`, then the own checks), as the target runs
them. CI takes 31 to 39 minutes: synthesis 5, floorplan 2.5, placement 14,
then the early sign-off checks 2.5, the floorplan check with its seven
damaged copies 3 and the scan shift with its cut copy 4.5; the bench,
mutants and four-state run go side by side with synthesis.

The ECO revision's function is the frozen RTL with the patch in `eco/`,
and `signoff/muskrat_tf_eco.toml` judges it with the base's locked limits.
Lock, design, bench, coverage and mutants pass on it, and its workload run
reproduces the base's recorded trace. Its layout stage (`make eco-layout`)
maps the patch from the two synthesis netlists (`eco/patch_cells.py`) and
adds the cells to the base's final database with every base cell locked
(`flow/eco_revision.tcl`). On a clock-tree database of the current
placement it added 95 cells and moved or resized none, and the scan shift
passed with the new flops in chains 4 and 12. Its incremental route meets
the same router behaviour as the base's repair and has not been run.

## Open items and known weaknesses

- Hold after routing misses by up to 30 ps on a few endpoints: the scan
  link from the reset synchronizer's last stage to `u_fit/chip_enable[2]`,
  the fit's enable registers and the fit SRAMs' write enables. Their clocks
  come over buffer-pair wires of up to 233 um, whose extracted delay
  differs from the global-route estimate, while the twenty endpoints that
  global route held at its margin came out 1 to 16 ps better extracted
  (runs/r13_closure.rst, section 5).
- The repair round on the routed database routes only the nets that lost
  their wires through the router's first three iterations, but each
  iteration sweeps the whole die (about 43 minutes at 8 threads, 29 GB),
  so a round costs as much as a full route. The router finds 624 M1 and
  529 M2 spacing markers on r13's routed database with nothing changed
  (fillers removed, as in the rounds), which the sign-off routing check
  and DRC do not find on the final database; the same markers stood in
  both rounds of run r14, and 649 M1 and 529 M2 with the fillers kept, so
  they come from the router's reading of a routed database. The ECO revision's
  routing depends on the same step.
- Detailed routing takes about two hours at 8 threads and 30 GB, most of
  it on M2 violations at the cells' pins. Lowering the global-route
  capacity of M2 and M3 moved the first iteration from 16,097 to 15,253
  violations only. No pin-access fix was tried.
- Hold buffers (4,468 after the tree) exceed the plan's 3,300. The
  specification's size section derives a new budget from their classes;
  the skew between gated branches and the free tree (62 ps spread of
  branch means at SS) and the port budgets' minimum input delay of 0
  account for 85% of them, and neither was changed.
- Two mutants survive that no input allowed by the interface can show
  (runs/r08).
- The scan shift simulations have zero delay, so they show the chains'
  order and function, not their hold timing. CI runs the reduced netlist,
  the sign-off target the full one.
- The workload's cycles per track is an average over the steady state, not
  a check of every 34-cycle window.
- CI takes 31 to 39 minutes against an aim of 20. The ECO runs are not part
  of `make ci`.
- The ECO run that writes `SKIP_MARKED` during an event relies on margins:
  the write waits behind an APB read (about 8 `pclk` cycles), so that the
  event's first track reaches the hit search first, and the event's later
  tracks follow 255 cycles apart. These times were not measured. Copies of
  the RTL that sample the bit for every track, or not at all, were seen to
  fail it.
- `signoff/muskrat_tf_eco.toml` repeats the base configuration's ports,
  modes, macros, crossings and structure entries, because an included file
  can not change the design description. A change to one must be made in
  both.
- `eco/patch_cells.py` finds the changed cells by random simulation of the
  two synthesis netlists; the equivalence check of the revision's sign-off
  is its only proof, and it has not run.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `sim/` | simulation models of the two SRAM macros (plain write) and the ICG cell |
| `tb/`, `tests/cases/` | self-checking testbench, generated cases with their generators, recorded workload trace |
| `eco/` | ECO revision: its RTL patch on the frozen `rtl/`, and its design description |
| `model/` | reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings, outline, floorplan, pins, power grid, scan scripts |
| `scripts/` | own checks: floorplan and scan targets, SLVT share, hand-off views; layout picture |
| `signoff/` | sign-off configurations of both revisions and the locked limits |
| `doc/` | specification, port and register interface, design review |
| `runs/` | run table, run records, layout picture |

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and Python 3,
and the installed `signoff` command, which is the project's sign-off.

## Use

| Command | Result |
|---|---|
| `make bench` | lock, design and testbench checks on the RTL |
| `make mutants` | mutants and coverage |
| `make synth`, `make floorplan`, `make place` | flow stages; each reruns when the content of its inputs changes |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | clock tree, global route with hold repair, detailed route and fill, extracted timing of the routed database, final database, GDS and netlist |
| `make eco-repair-trial` | incremental hold repair round on the routed database (new cells legalized with the rest locked, changed and neighbouring nets routed again); its result is not used, since its route did not converge in run r14 |
| `make hold-classes` | clock skew by branch and hold buffers by class on the tree's database, and the same check failing on a damaged copy |
| `make signoff` | for each revision (`signoff-base`, `signoff-eco`), the whole sign-off run on its final layout, then the project's own checks on it; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make eco-rtl` | ECO revision's RTL: the patch in `eco/` applied to a copy of `rtl/` in `build/eco/rtl`, stopping on any hunk that does not apply |
| `make eco-bench`, `make eco-mutants` | lock, design and testbench checks, then mutants and coverage, of the ECO revision's RTL |
| `make eco-synth`, `make eco-layout` | ECO revision's synthesis netlist, then its final database, GDS, netlist and DEF in `build/muskrat_tf_eco` from the base's final database |
| `make eco-scan-shift` | a shift through every scan chain of the ECO revision, with its failing copy |
| `make views` | hand-off views of both revisions (`base-views`, `eco-views`): GDS, LEF abstract, Liberty and SPEF for each corner, netlist, SDC for each mode |
| `make check-views` | the views of both revisions read back against their final databases (`base-check-views`, `eco-check-views`), and the same check failing on damaged copies |
| `make revision-views`, `make revision-check-views` | the same for another revision's final database (`REVISION`, `REVISION_DB`) |
| `make clocks` | clock insertion and skew at the registers and port registers of the final layout |
| `make early` | sign-off constraint and tap checks on the placed database |
| `make check-floorplan` | floorplan and scan targets, and the same check failing on damaged copies |
| `make vt-share` | SLVT share of the placed cells, and the same check failing at a 10% limit |
| `make four-state`, `make scan-shift` | clock gate model and reset check in four-state simulation, and a shift through every scan chain of the placed netlist, each with its failing copy |
| `make scan-shift-full` | the same shift through every cell of the netlist, with Liberty models of the cells and the SRAM models, and its failing copy; part of `make signoff` |
| `make picture DATABASE=... OUT=...` | picture of a placed or routed database: macros, cells coloured by unit, pins |
| `make ci` | all of the above, as CI runs it |

The test command is `.ci/run`, which runs `make ci`.

# Muskrat-TF

Muskrat-TF is the second-stage track fitter of one tower of a track trigger.
It takes fitted 8-layer tracks from the first stage, predicts where each
track crosses four extra layers, searches those layers' hit banks for the
nearest hit, refits all 12 layers with a linear fit, removes duplicate
tracks and sends the results on. The block is `muskrat_tf`, implemented flat
in ASAP7 at 962 MHz with 14 SRAM macros, from hand-written SystemVerilog
through OpenROAD-flow-scripts with the project's own floorplan, grid, scan
and clock scripts.

![Routed layout, run r18](runs/r18_routed.png)

The picture is the final database of run r18 (stages of commit f9cbd4d), drawn by
`scripts/layout_picture.py`: the ten 2048x39 SRAMs along the south edge,
the four hit banks along the north edge, and the standard cells coloured by
unit.

## Status

**Not released in this repository's history.** Both revisions passed
the sign-off command and its release bars in run r19, but that run's
commits, the `v1.0` tag and the build folder with both final databases
were lost when its machine was replaced; the run's changes are committed
again here (6b1b6c6, b3e928b, 6caa937 and the records), so release 1.0
has to be made again from a commit of this history once the databases
are rebuilt and signed off there. `signoff/pending` is empty.

What ran, and at which commit (runs/r19_eco_revision.rst; commits
marked "lost" are not in the history, and the record says where their
changes stand now):
- Base: run r18's final database (layout stages of commit f9cbd4d):
  `SIGNOFF PASS muskrat_tf: 28 passed` in its `--record` run (`make
  signoff-base` at commit 8b1bc5e), and `SIGNOFF PASS muskrat_tf: 29
  passed; not applicable: frozen, antenna, rebuilt, levels, faults` in
  its `--release` run (run r19, lost commit f7f81f8).
- ECO revision: run r19's final database (`make eco-layout` at commit
  a3d3289 on r18's base): `SIGNOFF PASS muskrat_tf_eco: 29 passed; not
  applicable: antenna, rebuilt, levels, faults, record` in its
  `--record` run (`make signoff-eco`, lost commit 0f0bb30), and `SIGNOFF
  PASS muskrat_tf_eco: 30 passed; not applicable: antenna, rebuilt,
  levels, faults` in its `--release` run (lost commit 3df7512).
- The figures of both `--record` runs are in `runs/signoff.csv`. The
  release runs were the command's own, with the same arguments as `make
  release`, one for each revision.
- Run r21 (runs/r21_rebuild.rst) rebuilt the base from an empty build
  folder on the current machine, on the stage inputs of a3d3289: every
  stage to detailed routing repeated runs r13 and r17 (0 router
  violations after 7 iterations, 133 minutes at 8 threads). The ECO
  stage, about three hours, could not end in the time left and was
  stopped; it and every later stage of both revisions are still to run.

Open beyond the release: the revision's stage routes every signal wire
again, not the touched nets alone, and the hold buffers exceed their
budget.

Run r19 (runs/r19_eco_revision.rst) built the ECO revision's layout: 95
cells added (2 flops, each on an existing clock leaf and in the nearest
scan chain), 22 removed, none of the base's cells moved or resized, and
every signal wire routed again with the clock wires kept (111 minutes at
12 threads). Its sign-off slack is within 2 ps of the base's except hold
at FF (+1.1 ps against +2.1). The project's own checks pass on both
final databases (floorplan check, four-state run and clock report on
r18; SLVT share and both scan shifts on r18 and r19), and the hand-off
views of both were built and read back in run r19. A held-wire repair
round that frees the wires over its new cells was tried on the base and
is not used by any stage (section 4 of the run record).

Run r20 (runs/r20_release_round.rst) changed no stage that a signed-off
database comes from. It made every call into the flow's Makefile serial,
since CI had failed when two synthesis runs shared one results folder
under `make -j 4`, and it tried a repair round that routes only the nets
it touches (`make eco-repair-trial-release`): the round's nets are routed
in a cropped copy with every other wire held, and the held nets that the
router's or the checker's markers name are freed and routed in the next
pass. On the base at a 10 ps margin (462 buffers) and in one build of the
revision's layout stage (215 touched nets) its check still found new
Corner Spacing markers between new and held wires after four passes
(12 and 32), so the revision's stage was put back to run r19's, which
stands as signed off.

Earlier: run r15 signed off the base at commit 9e9f754 (stages a671d14)
with two ECO rounds that each routed every signal wire (`SIGNOFF PASS
muskrat_tf: 28 passed`); run r16 built the ECO revision's layout on it,
whose sign-off runs were lost with the machine; run r17 rebuilt the
stages to detailed routing from an empty build folder and repeated run
r13's figures exactly.

The RTL is frozen at commit f4f8fb1, the last change to `rtl/`. The core
was sized from 10,156 um2 of cells, estimated from the synthesized 8-lane
netlist with every flop counted as its scan twin, and 36,678.74 um2 of
macros, which at the specification's starting utilization of 56% is a
square of 289.17 um on a die of 291.33 um. The placed database at freeze
holds 9,863 um2 of cells, a starting utilization of 55.66% (floorplan
check). From here on an RTL change needs a reason from a report, a review
row or a failing test, given in its commit.

The table gives every target against its measured result, with the commit
and run that produced it. The base's stages to detailed routing are run
r13's, at d41565a (synthesis to placement) and a739078 (clock tree to
detailed route), rebuilt with the same figures in run r17; its ECO, held
and final stages are run r18's, at f9cbd4d. Each stage is keyed by the
content of its inputs, so `make` at the newest commit reuses all of them.
CI (`.ci/run`, a clean clone with an empty home) failed after 294 s in
synthesis on a commit of run r19 that is not in the history (two runs of
the flow's synthesis recipe at once); the serial calls of 6b1b6c6 mend
it. CI passed at 6b1b6c6 in 30 minutes and at b57652c in 21 (run r21, the first beside the router at 8
threads), and in run r20 at lost commits d7b4b72 (25
minutes, beside a router run of 8 threads) and 9587dfe (31 minutes,
beside a router run and a sign-off DRC run). Earlier it passed at lost
commit c230524 in 25 minutes, at a3d3289 in 28, at 5610fcd in 36, 6660ab2 in 35, 5b7a5e1
in 39 and a671d14 in 40 (the last two beside a router run).

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | setup slack >= 0 | +73.8 ps SS, +199.9 ps TT, +262.5 ps FF; shift +702.6 ps SS; TNS 0 (sign-off) | f9cbd4d, r18 | closed |
| Hold at every corner, FF included | >= 0 | +11.1 ps SS, +11.6 ps TT, +2.1 ps FF, both modes (sign-off); -30.3/-30.3/-29.1 ps on the routed database before the ECO stage | f9cbd4d, r18 | closed |
| Hold buffers | 5,500 (specification section 10, derived again) | 4,468 after the tree, 640 at global route, 1,173 in the ECO round and 8 in the held round, 6,289 in all (r15: 6,036) | f9cbd4d, r18 | open: 789 over the budget |
| One-cycle hit-search loop | met in one cycle, one bank read a step | setup met after routing; assertion and trace pass in the bench | f9cbd4d, r18 | closed |
| Sustained rate | at most 34 cycles a track (8 lanes) | 33.99 | f9cbd4d, r18 bench | closed |
| Die area | at most 84,874 um2 | 84,873 um2 (291.33 um square) | f9cbd4d, r18 | closed |
| Logic cells | plan 52,000, size bar 78,000 | 61,623 at 8 lanes | f9cbd4d, r18 | closed (size check) |
| Starting utilization | 56% | 55.66% placed | d41565a, r13 | closed |
| SLVT share | at most 35% of cells | 21.54% of 73,685 cells (base) and of 73,758 (ECO revision) after routing (own check; fails at a 10% limit) | f9cbd4d, r18 base and r19 revision, checked in r19 | closed |
| Utilization, cell area | 56% starting | 57.55% after routing, cell area 11,135 um2, wire 426,958 um | f9cbd4d, r18 | measured |
| Floorplan, scan and port-buffer targets | pin sides, macro row, chains within 10%, a buffer at every port | pass (rerun in r15's sign-off target); chains 758 to 759 and 91; fails on each of 7 damaged copies | d41565a, r13; rerun on r15 | closed |
| Port-register clock offset | within 52.0 ps of the mean | 44.8 ps SS, 17.9 ps FF after routing (own report, `make clocks`); sign-off clocks pass | f9cbd4d, r18 | closed |
| Clock pins on trunk nets, clock slew | none; at most 60 ps | none (own report, and it fails on a copy with a trunk sink); clock slew 46.1 ps; sign-off clocks pass | f9cbd4d, r18 | closed |
| Capacitance, slew, port buffers | within Liberty, a buffer at every port | sign-off electrical pass | f9cbd4d, r18 | closed |
| Clock skew and insertion | reported | 167 ps skew and 431 ps mean at SS (sign-off); clock slew 46.1 ps; port-register skew 44.8 ps | f9cbd4d, r18 | measured |
| Testbench, workload trace, coverage, mutants | pass | bench 14 of 14, coverage (lines 99.6%, branches 98.6%) and mutants (96.7%, control 95.0%) pass, two known survivors (r15); bench, coverage and mutants pass again in r18, the same two survivors | a671d14, r15; f9cbd4d, r18 | closed |
| Gate simulation, equivalence, RTL, size, structure, crossings | pass | pass on the final netlist | f9cbd4d, r18 | closed |
| DRC, routing | clean | 0 markers on the kit deck (180 of 900 windows; 58,720 markers in 17 rules that stock blocks break, not judged); routing pass (router's checker afresh, opens, shorts) | f9cbd4d, r18 | closed |
| LVS | clean | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | f9cbd4d, r18 | closed |
| IR drop, power | 3% per rail; workload power | 0.65% (4.53 mV) static; 90.5 mW on the workload, of which 74.0 mW SRAMs | f9cbd4d, r18 | closed (estimates) |
| Scan shift, four-state reset run | pass | all 17 chains shift on the full final netlist and on the reduced one, base (r18) and ECO revision (r19, 12,223 scan flops); four-state pass (r18); each fails on its damaged copy | f9cbd4d, r18; lost commit 3df7512, r19 | closed in r18 and r19 |
| Detailed routing | clean, in reasonable time | 0 violations; r21's rebuild of the first route 133 min at 8 threads, 29.5 GB, the same iterations as r13 and r17 (6b1b6c6 to 5611c0e, stage inputs of a3d3289); the ECO round's route of every signal wire took 156 min at 12 threads, 32.4 GB peak (r15's two rounds 82 and 126 min); the ECO revision's 111 min at 12 threads, 32.8 GB (r19); r17's first route 139 min at 8 threads, 29.5 GB, the same iterations as r13 | a3d3289, r21; 2784e70, r18; a3d3289, r19; 77a559a, r17 | closed; run time open |
| Repair on the routed database | a few hundred buffers routed in 30 min | held-wire round: 8 buffers, 19 nets routed in 3.4 min at 8 threads, check pass (r18, the base's `make held`). Release round (r20, trial only): 462 buffers at 10 ps, 926 nets routed in one cropped pass of 18.3 min at 8 threads, then passes of 1.6 to 7.8 min on the nets that markers name; no trial ended clean (new Corner Spacing markers after each pass: 35, 28, 12 in the first trial; 34, 29 in the third, stopped after 72 min); the sign-off drc check on one result found 13 corner-to-corner faults (M2.S.6, M3.S.6), its slack check agreed with the round's within 3.5 ps | f9cbd4d, r18; lost commits 3793561 to f165a9c (scripts as in 6caa937), r20 | open |
| Whole sign-off run, base | SIGNOFF PASS | SIGNOFF PASS muskrat_tf: 28 passed; 6 not applicable (73 min at 8 jobs, beside other runs); release bars: SIGNOFF PASS muskrat_tf: 29 passed; 5 not applicable (69 min at 7 jobs) | 8b1bc5e (stages f9cbd4d), r18; release at lost commit f7f81f8, r19 | closed (release bars to be run again in this history) |
| ECO revision | SIGNOFF PASS | SIGNOFF PASS muskrat_tf_eco: 29 passed; 5 not applicable (`make signoff-eco SIGNOFF_JOBS=7`, 63 min, with `--record`). Setup +75.7 / +199.7 / +262.3 ps, hold +12.5 / +11.5 / +1.1 ps at SS / TT / FF, both modes; 95 cells added, 22 removed, 0 moved or resized; every signal wire routed again in 111 min at 12 threads; own checks pass; release bars: SIGNOFF PASS muskrat_tf_eco: 30 passed; 4 not applicable (52 min at 7 jobs) | a3d3289 (layout), lost commits 0f0bb30 (sign-off) and 3df7512 (release), r19 | closed in r19; database lost, to be rebuilt and signed off again in this history |
| Hand-off views, ECO revision | built and read back | built from r19's final database and read back: VIEWS CHECK PASS (666 ports, 291.330 um square, three corners), each of 4 damaged copies fails; clock to `trk_out_tvalid` 718.5 / 559.9 / 467.3 ps | lost commit 3df7512, r19 | built in r19; lost with the machine |
| Hand-off views, base | built and read back | GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of both modes built from r18's final database (16 minutes with the check); VIEWS CHECK PASS, and each of 4 damaged copies fails; clock to `trk_out_tvalid` 714.6 / 556.5 / 464.4 ps | a3d3289, r18 database, built in r19 | closed |

The sign-off command is run on each revision's final database by
`make signoff`; in run r18 the base's part ran as `make signoff-base
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record` and in run r19 the revision's as
`make signoff-eco SIGNOFF_JOBS=7` (each the command, then the own checks).
`make release` then runs the release bars on each revision.
CI took 28 to 40 minutes: synthesis 5, floorplan 2.5, placement 14,
then the early sign-off checks 2.5, the floorplan check with its seven
damaged copies 3 and the scan shift with its cut copy 4.5; the bench,
mutants and four-state run go side by side with synthesis. The checks on
the placed database now run side by side too (4.7 minutes together on
this machine).

The ECO revision's function is the frozen RTL with the patch in `eco/`,
and `signoff/muskrat_tf_eco.toml` judges it with the base's locked limits.
Lock, design, bench, coverage and mutants pass on it, and its workload run
reproduces the base's recorded trace. Its layout stage (`make eco-layout`)
maps the patch from the two synthesis netlists (`eco/patch_cells.py`) and
adds the cells to the base's final database with every base cell locked
(`flow/eco_revision.tcl`), then routes every signal wire again on the kept
guides with the clock nets' wires kept. On r18's final database (run r19)
it added 95 cells (2 flops, each on a clock leaf of its own branch and in
the nearest scan chain), removed 22 whose outputs were no longer read,
and moved or resized none, and its route took 111 minutes to no
violation (91 minutes on r15's database in run r16).

## Open items and known weaknesses

- No final database of either revision exists on the current machine:
  run r18's and r19's databases and views were lost with the machine
  before them. Run r21 (runs/r21_rebuild.rst) rebuilds the base from an
  empty build folder at the pinned thread counts; the revision's layout,
  the views and the sign-off and release runs of both follow it.
- The ECO revision's layout stage routes every signal wire of the block
  again (111 minutes at 12 threads in run r19, 32.8 GB), not the touched
  nets only, which the revision's plan asks for. In run r20 one build of
  the stage routed only its 213 touched nets with the release round
  (lost commit 3793561): four passes in 62 minutes, and the round's check
  still found 32 new markers, almost all Corner Spacing between new and
  held wires, so the stage failed and was put back to r19's (lost commit 9587dfe; the stage's scripts are those of a3d3289).
- The stock final report gives a static IR drop of 3.06% on VDD and
  3.19% on VSS at the slow corner on the revision (run r19), over the 3%
  budget. It feeds the grid with the stock settings and is not the
  sign-off command's figure, which is 0.65% for both revisions.
- The rebuild from an empty build folder takes about 3 hours to detailed
  routing at the pinned thread counts (run r21: 3 hours, 133
  minutes of it routing), the ECO stage about 3 hours more, the
  revision's layout about 2 hours and the sign-off and release runs about
  an hour each, so the whole `make signoff` and `make release` for both
  revisions take more than a working session. A replaced machine has
  twice cost the project its signed-off databases (runs r16 and r19).
- Hold after routing needs the ECO stage: the margins before routing
  leave misses of up to 30 ps (run r13), at the scan link from the reset
  synchronizer to `u_fit/chip_enable[2]`, the fit's enable registers and
  the fit SRAMs' write enables, whose clocks come over buffer-pair wires
  of up to 233 um. Its round routes every signal wire again (168 minutes
  in run r18), and the coupling of the new wires to the kept clock wires
  moved two endpoints below zero (-3.6 ps at a fit SRAM write enable),
  which the held-wire round then repaired. The flow's worst hold after it
  is +2.1 ps at FF. The ECO revision's route of every signal wire has no
  repair after it and left +1.1 ps at FF (sign-off, at a fit SRAM's chip
  enable), so a revision whose route moved that endpoint further would
  fail.
- Hold buffers: 6,289 in all, 789 over the specification's budget of
  5,500. The ECO round added 1,173 at a 9 ps margin, which covers the
  spread of a route of every signal wire (an 8 ps margin left misses in
  run r15), where the budget assumed an incremental repair of about 250.
  A held-wire round on the routed database in its place would need a
  small margin only, since it changes no other wire; at 1,173 buffers it
  was started in run r18 (first iteration 595 violations in about 12
  minutes) but not finished.
- The incremental repair round (a few hundred buffers routed clean in
  under 30 minutes at 8 threads) is not met. On this OpenROAD a route of
  a routed block sweeps the whole die in each of the router's first
  three iterations (43 to 49 minutes an iteration in runs r14 and r17).
  The held-wire round (`make held`) routes the changed nets in a scratch
  session with every other wire held as fixed special wiring: 8 buffers
  in 3.4 minutes (run r18, check pass). The release round of run r20
  (`make eco-repair-trial-release`) crops that session to the nets'
  region and frees the held nets that markers name: 462 buffers' 926 nets
  route in 18 minutes, but the router leaves corner-to-corner spacing
  faults (the kit deck's M2.S.6 and M3.S.6, 20 nm) against held wires
  and its own patches, reports none of them, and rebuilds the same shapes
  for the same nets in every pass (`u_duplicate_filter/net4027` in each
  check, a one-net fault of `u_chi_square/_0241_` in each probe), so no
  trial ended clean. A reading of the router's public source (OpenROAD
  `src/drt`, `FlexDR_maze.cpp` and `FlexGC_main.cpp`; the installed
  build's own source was not read) gives a likely cause: the maze cost
  around special-net shapes (`initMazeCost_fixedObj`) adds spacing and
  end-of-line cost but no corner-to-corner cost, which is added only
  around block pins, so the path search does not steer the new wires off
  the held wires' corners, and the checker's corner markers are answered
  by patches on the new net. The router also reads no regular wiring or
  patches left on a special net, and may extend held boxes of shape type
  NONE by half a width, so its picture of the held wires can differ from
  the layout. Held nets kept as regular wiring of type FIXED (checked,
  never ripped up) looked like the next fix from that reading, but the
  sign-off command's notes on closing (ECO entries) report that this
  router also moves neighbours' and clock trunks' wires whatever their
  wire type or dont_touch setting, so it was not tried.
- Detailed routing takes about two hours at 8 threads and 30 GB, most of
  it on M2 violations at the cells' pins. Lowering the global-route
  capacity of M2 and M3 moved the first iteration from 16,097 to 15,253
  violations only. No pin-access fix was tried.
- Hold buffers (4,468 after the tree) exceed the plan's 3,300. The
  specification's size section derives a new budget from their classes;
  the skew between gated branches and the free tree (62 ps spread of
  branch means at SS) and the port budgets' minimum input delay of 0
  account for 85% of them, and neither was changed.
- The ECO scripts repeat code (the `duplicates` tool lists these pairs):
  the timing procedures of `flow/eco.tcl` stand again in
  `flow/eco_repair.tcl`, its changed-cell count in `flow/eco_repair.tcl`
  and `flow/eco_held_edit.tcl`, and its rewiring loop in
  `flow/eco_revision.tcl`; the wire-shape walk of
  `flow/eco_held_route.tcl` in `scripts/eco_route_check.tcl`, and the
  patch walk twice within that check. They were not merged, since that
  would change the inputs of the stages that run r18 built. The release
  round's trial scripts of run r20 add two more: the special-wiring
  conversion and wire write-out of `flow/eco_held_route.tcl` stand again
  in `flow/eco_crop_route.tcl`, and that script's region test in
  `flow/eco_probe.tcl`; they were left as run, since a merge would not be
  run again before this session's end.
- Two mutants survive that no input allowed by the interface can show
  (runs/r08).
- The scan shift simulations have zero delay, so they show the chains'
  order and function, not their hold timing. CI runs the reduced netlist,
  the sign-off target the full one.
- The workload's cycles per track is an average over the steady state, not
  a check of every 34-cycle window.
- CI takes 25 to 40 minutes against an aim of 20 (25 at lost commit c230524,
  with the checks on the placed database side by side). The ECO runs are
  not part of `make ci`.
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
  (pass in run r19) is its only proof.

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
| `make cts`, `make grt`, `make route`, `make eco`, `make held`, `make final` | clock tree, global route with hold repair, detailed route and fill, one hold repair round on the extracted routed database (routing the signal wires again), a held-wire round for the endpoints left under 5 ps, final database, GDS and netlist |
| `make eco-repair-trial-held`, `make eco-repair-trial-held-free` | held-wire hold repair round on the final database (`HELD_TRIAL_MARGIN`, default 8 ps; `HELD_TRIAL_PERCENT`, default 1%), the second also freeing the wires on M1 and M2 over the new cells; no later stage reads the result |
| `make eco-repair-trial-release` | the release round on the final database (`HELD_TRIAL_MARGIN`, `HELD_TRIAL_PERCENT`, `RELEASE_PASSES`, default 5): the repair, then passes that route the round's nets in a cropped copy with every other wire held (`flow/eco_crop_route.tcl`), probe the new wires with the router's checker (`flow/eco_probe.tcl`) and free the held nets that markers name (`flow/eco_held_release.tcl`), until the round's check passes; no later stage reads the result |
| `make eco-repair-trial-release-signoff` | the release round's result through the final report and GDS steps, then the sign-off command's drc and slack checks on it |
| `make eco-repair-trial-route`, `make eco-repair-trial`, `make eco-repair-trial-route-held` | older trials of the round on the detailed route's or the final database; no later stage reads the result |
| `make hold-classes` | clock skew by branch and hold buffers by class on the tree's database, and the same check failing on a damaged copy |
| `make signoff` | for each revision (`signoff-base`, `signoff-eco`), the whole sign-off run on its final layout, then the project's own checks on it; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make release` | the release bars of both revisions, each in a run and folder of its own, after `make signoff` has recorded their figures |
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

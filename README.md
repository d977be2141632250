# Muskrat-TF

Muskrat-TF is the second-stage track fitter of one tower of a track trigger.
It takes fitted 8-layer tracks from the first stage, predicts where each
track crosses four extra layers, searches those layers' hit banks for the
nearest hit, refits all 12 layers with a linear fit, removes duplicate
tracks and sends the results on. The block is `muskrat_tf`, implemented flat
in ASAP7 at 962 MHz with 14 SRAM macros, from hand-written SystemVerilog
through OpenROAD-flow-scripts with the project's own floorplan, grid, scan
and clock scripts.

![Routed layout, run r23](runs/r23_routed.png)

The picture is the base's final database of run r23 (stages of commit 0a48005), drawn by
`scripts/layout_picture.py`: the ten 2048x39 SRAMs along the south edge,
the four hit banks along the north edge, and the standard cells coloured by
unit.

## Status

**Released as 1.2 (tag `v1.2`).** Both revisions pass the sign-off
command (`SIGNOFF PASS`) and its release bars: the base on its database
of run r23 (stages of commit 0a48005, whose inputs are unchanged since,
so `make` at this commit reuses them), the ECO revision on its database
of run r24 (commit cb415b2), which routes the revision's touched nets
alone. The tag is on the commit that records them. Releases 1.0 (tag
`v1.0`, run r22) and 1.1 (tag `v1.1`, run r23) stand as they were.

Run r24 (runs/r24_fixed_round.rst) holds the wires that a repair round
on the routed database keeps as regular wiring of type FIXED in the
round's cropped copy, which this router reads with their patches and
never rips up (`ECO_CROP_HELD=fixed` in `flow/eco_crop_route.tcl`):
- The ECO revision's stage (`make eco-layout`) now routes its 213
  touched nets by that round, and 10 kept nets that the round's markers
  named: three passes in 37 minutes with the router at 8 threads (20.7
  minutes in the router, 19.7 GB), against 42 minutes at 12 threads and
  32.0 GB for run r23's route of every signal wire. The sign-off command
  counts 241 nets routed again against the base. Its hand-off views give
  the base's figures to 0.1 ps, since the output paths keep the base's
  wires.
- A trial on the base's final database (`make eco-repair-trial-fixed`):
  314 cells at 10 ps, and their 646 nets routed without a router marker
  in 20.5 to 21.6 minutes at 8 threads; the result passes the sign-off
  command's drc, routing and slack checks, and the round as now scripted
  passes after one pass in 34 minutes. The base's own ECO stage still routes
  every signal wire (see the open items).
- A round's probe and check no longer stop on markers that name one net
  only, of the four kinds that the router's checker reports by the
  hundred on every database that this router routed in full
  (`scripts/eco_marker_classes.py`, `make marker-classes-test`): the
  base's final database carries 619 of them and passes the sign-off
  command. Markers between nets or against cells still fail a round.

Sign-off in run r24 (ECO revision; the base's figures are run r23's,
below):
- `SIGNOFF PASS muskrat_tf_eco: 29 passed; not applicable: antenna,
  rebuilt, levels, faults, record` (`make signoff-eco SIGNOFF_JOBS=8
  SIGNOFF_ARGS=--record` at ee1adfe, 31 minutes with the own checks),
  and `SIGNOFF PASS muskrat_tf_eco: 30 passed; not applicable: antenna,
  rebuilt, levels, faults` in its `--release` run (26 minutes at 6 jobs). The own
  checks (scan shift through the revision's chains and on the full
  netlist, SLVT share 22.42%) and the hand-off views (`make eco-views eco-check-views`) pass.
- Base: `SIGNOFF PASS muskrat_tf: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults` in a `--release` run on run r23's
  database with this commit's files (26 minutes at 6 jobs, beside the
  revision's).
- CI (`.ci/run` in a clean clone at ee1adfe, empty home) passed in 12.8
  minutes, beside the revision's sign-off run.

Run r23 (runs/r23_delay_cells.rst) changed the flow in three places and
rebuilt both revisions from the clock tree on (synthesis, floorplan and
placement are run r22's, whose inputs did not change):
- Every hold repair may now use the kit's delay cells HB1xp67 to
  HB4xp67 (`flow/hold_cells.tcl`), which the platform's list of cells not
  to use bars with the weak drives. The tree's repair needs 2,221 hold
  buffers where it needed 4,468, and the block 3,398 in all where it
  needed 6,289, within the specification's budget of 5,500.
- The held-wire round repairs to 7 ps (5 before), which leaves +4.6 ps
  of hold at FF after its route, against +2.1 ps in run r22.
- The ECO revision's stage ends with a held-wire round on its own
  extraction (+1.1 ps at FF before, with no repair after its route).

Sign-off in run r23:
- Base: `SIGNOFF PASS muskrat_tf: 28 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record` (`make signoff-base
  SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record` at 0a48005, 40 minutes with the
  own checks, beside the revision's layout stage), and `SIGNOFF PASS
  muskrat_tf: 29 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults` in its `--release` run (27 minutes). The target's own
  checks pass, and the hand-off views are built and read back.
- ECO revision: `make eco-layout` on that base (66 minutes, its route of
  every signal wire 42 minutes at 12 threads, then its held-wire round),
  and `SIGNOFF PASS muskrat_tf_eco: 29 passed; not applicable: antenna,
  rebuilt, levels, faults, record` (`make signoff-eco SIGNOFF_JOBS=8
  SIGNOFF_ARGS=--record` at 0a48005, 24 minutes for the command), then
  `SIGNOFF PASS muskrat_tf_eco: 30 passed; not applicable: antenna,
  rebuilt, levels, faults` in its `--release` run. Its own checks (scan shift
  through the revision's chains, SLVT share, full scan shift) and
  hand-off views pass.
- The release runs are the command's own, with the same arguments as
  `make release`, one for each revision. The figures of both `--record`
  runs are in `runs/signoff.csv`. `signoff/pending` is empty.

Run r23 also tried the clock-first flow that run r22 pointed to (route
the clock nets first and repair hold on their extraction): the clock
nets routed alone lack the coupling to the signal wires routed later,
about 10 ps of arrival at FF that varies by 18 ps, so hold estimated on
them is further from the routed block's than the global-route estimate
is, and the flow was not built (`make clock-route-trial`, kept as a
trial).

Open beyond the release: the base's ECO stage still routes every signal
wire again; the incremental round that would replace it works as a
trial only (see the open items below).

Runs r18 to r20 (runs/r18_held_round.rst to runs/r20_release_round.rst)
tried held-wire routes of only the touched nets, in the revision's stage
and in a repair round on the base. Their checks found new Corner Spacing
markers between new and held wires once the rounds held hundreds of
nets, so only the small held-wire rounds (a few endpoints) are stages.
Runs r15, r18 and r22 signed off the base with ECO rounds that each
routed every signal wire; runs r18 and r19 on a machine that was then
replaced, with commits that are not in this history (marked "lost" in
the records).

The RTL is frozen at commit f4f8fb1, the last change to `rtl/`. The core
was sized from 10,156 um2 of cells, estimated from the synthesized 8-lane
netlist with every flop counted as its scan twin, and 36,678.74 um2 of
macros, which at the specification's starting utilization of 56% is a
square of 289.17 um on a die of 291.33 um. The placed database at freeze
holds 9,863 um2 of cells, a starting utilization of 55.66% (floorplan
check). From here on an RTL change needs a reason from a report, a review
row or a failing test, given in its commit.

The table gives every target against its measured result, with the commit
and run that produced it. The base's stages are run r23's: synthesis to
placement at b4370cc (run r22, unchanged since), the tree to the final
database at 0a48005. Each stage is keyed by the content of its inputs,
so `make` at the newest commit reuses all of them. CI (`.ci/run`, a
clean clone with an empty home) passed at 6b1b6c6 in 30 minutes and at
b57652c in 21 (run r21), and earlier in 25 to 40 minutes, the longer
runs beside a router run. On the current machine it passed at 92e4b64
in 14 minutes (run r22), and at bd9157e in 13 minutes beside the
revision's release run and views (run r23).

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | setup slack >= 0 | +71.3 ps SS, +196.0 ps TT, +247.7 ps FF; shift +699.9 ps SS; TNS 0 (sign-off) | 0a48005, r23 | closed |
| Hold at every corner, FF included | >= 0 | +10.9 ps SS, +11.8 ps TT, +4.6 ps FF, both modes, TNS 0 (sign-off); -11.4 / -10.9 ps at SS / FF on the routed database before the ECO stage (r22: -30.3 / -29.1) | 0a48005, r23 | closed |
| Hold buffers | 5,500 (specification section 10, derived again) | 2,221 after the tree, 328 at global route, 846 in the ECO round and 3 in the held round, 3,398 in all (mostly HB4xp67 delay cells; r22: 6,289 BUFx2) | 0a48005, r23 | closed |
| One-cycle hit-search loop | met in one cycle, one bank read a step | setup met after routing; assertion and trace pass in the bench | 0a48005, r23 | closed |
| Sustained rate | at most 34 cycles a track (8 lanes) | 33.99 | 0a48005, r23 bench | closed |
| Die area | at most 84,874 um2 | 84,873 um2 (291.33 um square) | 0a48005, r23 | closed |
| Logic cells | plan 52,000, size bar 78,000 | 61,623 at 8 lanes | 0a48005, r23 | closed (size check) |
| Starting utilization | 56% | 55.66% placed | d41565a, r13 | closed |
| SLVT share | at most 35% of cells | 22.42% of 70,794 cells (base) after routing (own check; fails at a 10% limit); 22.42% of 70,867 cells (ECO revision, r24) | 0a48005, r23; cb415b2, r24 | closed |
| Utilization, cell area | 56% starting | 57.42% after routing, cell area 11,023 um2, wire 425,152 um | 0a48005, r23 | measured |
| Floorplan, scan and port-buffer targets | pin sides, macro row, chains within 10%, a buffer at every port | pass; chains 758 to 759 and 91; fails on each of 7 damaged copies | 0a48005, r23 (sign-off target) | closed |
| Port-register clock offset | within 52.0 ps of the mean | 45.1 ps SS, 18.5 ps FF after routing (own report, `make clocks`); sign-off clocks pass | 0a48005, r23 | closed |
| Clock pins on trunk nets, clock slew | none; at most 60 ps | none (own report, and it fails on a copy with a trunk sink); clock slew 46.5 ps; sign-off clocks pass | 0a48005, r23 | closed |
| Capacitance, slew, port buffers | within Liberty, a buffer at every port | sign-off electrical pass | 0a48005, r23 | closed |
| Clock skew and insertion | reported | 163 ps skew and 430 ps mean at SS, 123 ps and 268 ps at FF (sign-off and own report); clock slew 46.5 ps; port-register skew 45.1 ps | 0a48005, r23 | measured |
| Testbench, workload trace, coverage, mutants | pass | bench 14 of 14, coverage (lines 99.6%, branches 98.6%) and mutants (96.7%, control 100%) pass, two known survivors | 0a48005, r23 | closed |
| Gate simulation, equivalence, RTL, size, structure, crossings | pass | pass on the final netlist | 0a48005, r23 | closed |
| DRC, routing | clean | 0 markers on the kit deck (58,196 markers in the rules that stock blocks break, not judged); routing pass (router's checker afresh, opens, shorts) | 0a48005, r23 | closed |
| LVS | clean | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | 0a48005, r23 | closed |
| IR drop, power | 3% per rail; workload power | 0.65% (4.53 mV) static; 90.5 mW on the workload, of which 74.0 mW SRAMs | 0a48005, r23 | closed (estimates) |
| Scan shift, four-state reset run | pass | all 17 chains shift on the full final netlist and on the reduced one, base (12,221 scan flops) and ECO revision (12,223, its two new flops in chains); four-state pass (base); each fails on its damaged copy | 0a48005, r23; revision cb415b2, r24 | closed |
| Detailed routing | clean, in reasonable time | 0 violations; first route 31.4 min at 14 threads, 31.5 GB peak (14,951 violations after the first iteration); the ECO round's route of every signal wire 37.5 min at 14 threads, 33.2 GB peak; the revision's touched-net round: see the ECO revision row | 0a48005, r23 | closed |
| Repair on the routed database | a few hundred buffers routed in 30 min | trial on the base's final database (`make eco-repair-trial-fixed`, 10 ps, 1%): 314 cells, 646 nets routed in 21.6 min at 8 threads with 0 router markers and no kept net changed (peak 23.5 GB); the result passes the sign-off command's drc, routing and slack checks, whose slack lies within 4.2 ps of the round's (+71.3 / +4.4 ps at SS setup / FF hold); the round's own check found 9 same-net markers, which stopped it as then scripted; run again at 87602c2 with the marker classes of cb415b2, the same route passed after one pass: 20.5 min in the router, 34 min for the whole round (repair, route, probe, splice, check). The same round routes the ECO revision's touched nets (see that row). The base's ECO stage still routes every signal wire (846 buffers at 9 ps, 43 min in r23); held-wire rounds: 3 cells, 12 nets in 0.6 min (r23) | aeff224, cb415b2, r24; 0a48005, r23 | open (base's ECO stage not switched) |
| Whole sign-off run, base | SIGNOFF PASS | SIGNOFF PASS muskrat_tf: 28 passed; 6 not applicable (`--record`, 40 min with the own checks at 8 jobs beside the revision's layout); release bars: SIGNOFF PASS muskrat_tf: 29 passed; 5 not applicable (27 min at 6 jobs in r23; again in r24 on the same database, 26 min); own checks pass | 0a48005, r23; r24 | closed |
| ECO revision | SIGNOFF PASS | SIGNOFF PASS muskrat_tf_eco: 29 passed; 5 not applicable (`--record`, 31 min with the own checks at 8 jobs). Setup +71.2 / +195.9 / +246.5 ps (shift +699.9 / +771.1 / +810.5), hold +10.8 / +11.7 / +3.3 ps at SS / TT / FF, both modes, TNS 0; 95 cells added (2 flops), 22 removed, 0 moved or resized; the 213 touched nets and 10 kept nets that markers named routed by the touched-net round in 37 min (three passes, 20.7 min in the router at 8 threads, 19.7 GB), 241 nets routed again by the sign-off command's count; then a held-wire round (no cell changed, 5 nets routed, check pass); own checks pass; release bars: SIGNOFF PASS muskrat_tf_eco: 30 passed; 4 not applicable (26 min at 6 jobs) | cb415b2, r24 | closed |
| Hand-off views, ECO revision | built and read back | built from the revision's final database, one session a corner: VIEWS CHECK PASS (666 ports, 291.330 um square, three corners), each of 4 damaged copies fails; clock to `trk_out_tvalid` 793.8 / 609.6 / 504.0 ps, the base's (its output paths keep the base's wires) | cb415b2, r24 | closed |
| Hand-off views, base | built and read back | GDS, LEF, Liberty and SPEF at three corners (one session a corner), netlist, SDC of both modes, from the final database; VIEWS CHECK PASS (666 ports, 291.330 um square), and each of 4 damaged copies fails; clock to `trk_out_tvalid` 793.8 / 609.6 / 504.0 ps (714.6 / 556.5 / 464.4 in run r22: the delay cells on the output paths) | 0a48005, r23 | closed |

The sign-off command is run on each revision's final database by
`make signoff`; in runs r22 to r24 its two parts ran as `make signoff-base` and
`make signoff-eco`, each with `SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record` (the
command, then the own checks). `make release` then runs the release bars
on each revision.
CI took 21 to 40 minutes on the machine before: synthesis 5, floorplan 2.5, placement 14,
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
(`flow/eco_revision.tcl`), then routes the touched nets alone in
cropped passes with every kept wire held (`revision-touched-round`, run
r24; up to run r23 it routed every signal wire again), and ends with a
held-wire round on its extraction. On r18's final database (run r19)
it added 95 cells (2 flops, each on a clock leaf of its own branch and in
the nearest scan chain), removed 22 whose outputs were no longer read,
and moved or resized none, and its route took 111 minutes to no
violation (91 minutes on r15's database in run r16).

## Open items and known weaknesses

- The ECO revision's touched-net round (run r24) routes the 213 touched
  nets, and 10 kept nets that its markers named, not the touched nets
  alone; its check now lets through markers that name one net only, of
  the four kinds that the router's checker reports by the hundred on
  every database that this router routed in full
  (`scripts/eco_marker_classes.py`): the base's final database carries
  619 of them and passes the sign-off command. The round relies on the
  sign-off command's routing and drc checks for that kind, and its 8 such
  markers were judged there (see the ECO revision row). Should the round
  fail, the stage routes every signal wire again
  (`flow/eco_revision_route.tcl`); that fallback was started once in run
  r24 and stopped, so it has not run to its end at this commit.
- After the revision's touched-net round, its held-wire round routes 5
  nets that no repair changed (run r24; 2 in run r23). They have wires
  in the round's spliced database and lose them in the held round's edit
  session, which adds no cell; the step that removes them (most likely
  the incremental global route's end) was not found.
- The stock final report gives a static IR drop of 3.06% on VDD and
  3.19% on VSS at the slow corner on the revision (run r19), over the 3%
  budget. It feeds the grid with the stock settings and is not the
  sign-off command's figure, which is 0.65% for both revisions.
- A whole rebuild with both revisions' sign-off and release runs takes
  about four hours on this machine (run r22: 1 hour 55 minutes to the
  base's final database, about 45 minutes for the revision's layout, and
  half an hour for each sign-off or release run; run r23 rebuilt from the
  tree on in 1 hour 46 minutes to the base's final database). A replaced
  machine has three times cost the project its signed-off databases
  (runs r16, r19 and r21).
- Hold after routing needs the ECO stage: the margins before routing
  leave misses of up to 11 ps (run r23; 30 ps in run r13 with BUFx2 hold
  buffers), at fit SRAM write enables and fit enable registers whose
  clocks come over buffer-pair wires of up to 233 um. Its round routes
  every signal wire again (43 minutes in run r23), and the coupling of
  the new wires to the kept clock wires moves arrivals by a few
  picoseconds, which the held-wire round at 7 ps then repairs. The
  flow's worst hold after it is +4.6 ps at FF (sign-off). The hold
  estimates report of run r22 lays most of the error before routing on
  the clock (estimated arrivals about 40 ps late, and up to 10 ps of
  launch-to-capture difference); run r23's clock-first trial showed that
  routing the clock nets first does not remove it, since the clock nets
  routed alone lack the coupling to the signal wires routed after them
  (slack change 5% to 95% of -12.3 to +10.6 ps at FF, against -9.8 to
  +2.2 ps on global-route estimates).
- Hold buffers: within the budget since run r23 (3,398 of 5,500), with
  the kit's delay cells. The ECO round still adds 846 at a 9 ps margin,
  which covers the spread of a route of every signal wire (an 8 ps
  margin left misses in run r15), where the budget assumed an
  incremental repair of about 250.
- The base's ECO stage (`make eco`) still routes every signal wire again
  (43 minutes in run r23). The incremental round that the closure plan
  asks for works as a trial (`make eco-repair-trial-fixed`, run r24): on
  the final database, 314 cells at 10 ps and their 646 nets routed by
  the router without a marker in 21.6 minutes at 8 threads, with every
  kept net that reaches the cropped region held as regular wiring of
  type FIXED, and the result passed the sign-off command's drc, routing
  and slack checks, its slack within 4.2 ps of the round's own. The
  round's check then found 9 same-net markers, which stopped it as it
  was scripted at the time; run again with the marker classes of commit
  cb415b2, the same route passed after one pass, 34 minutes for the
  whole round (20.5 in the router). The repair at 10 ps raised the worst FF hold on
  estimates only (+10.0 ps estimated, +4.4 ps extracted after the route).
  The ECO stage was not switched to the round, since that would rebuild
  both revisions from the ECO stage on. Earlier ways of holding the
  kept wires (all of them kept as they are, runs r14 and r17; special
  wiring, runs r18 to r20) failed as runs r14 to r20 record: a route of
  a routed block sweeps the whole die in each of the router's first
  three iterations (43 to 49 minutes an iteration), and special wiring
  left Corner Spacing faults against held wires (the sign-off drc check
  found 13, M2.S.6 and M3.S.6, in run r20).
- Detailed routing takes about two hours at 8 threads and 30 GB, most of
  it on M2 violations at the cells' pins. Lowering the global-route
  capacity of M2 and M3 moved the first iteration from 16,097 to 15,253
  violations only. No pin-access fix was tried.
- Hold buffers after the tree (2,221 in run r23, 4,468 with BUFx2 cells
  before) stand under the plan's 3,300 since the delay cells were freed.
  Their causes are those that the specification's size section lists:
  the skew between gated branches and the free tree (62 ps spread of
  branch means at SS) and the port budgets' minimum input delay of 0
  account for most of them, and neither was changed.
- The ECO scripts repeat code (the `duplicates` tool lists these pairs):
  the rewiring loop of `flow/eco.tcl` stands again in
  `flow/eco_revision_route.tcl` (run r24 moved it there from
  `flow/eco_revision.tcl`; `flow/eco.tcl` was left as it is, since an
  edit would rebuild the base from its ECO stage on); the wire-shape walk of `flow/eco_held_route.tcl`
  in `scripts/eco_route_check.tcl`, and the patch walk twice within that
  check; the special-wiring conversion of `flow/eco_held_route.tcl` in the
  release round's `flow/eco_crop_route.tcl`, and that script's region
  test in `flow/eco_probe.tcl`. Run r23 merged the timing procedures, the
  changed-cell count and the wire write-out into `flow/eco_route.tcl` and
  `flow/wire_steps.tcl` (commit cf44a44), and the stages that use them
  ran on the merged scripts; the trials that use them (release round,
  repair trials, clock-route trial) were not run again after the merge.
- Two mutants survive that no input allowed by the interface can show
  (runs/r08).
- The scan shift simulations have zero delay, so they show the chains'
  order and function, not their hold timing. CI runs the reduced netlist,
  the sign-off target the full one.
- The workload's cycles per track is an average over the steady state, not
  a check of every 34-cycle window.
- CI took 21 to 40 minutes against an aim of 20 on the machine before,
  and 14 minutes on the current one (92e4b64, run r22; 13 minutes at bd9157e, run r23). The ECO runs are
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
| `make cts`, `make grt`, `make route`, `make eco`, `make held`, `make final` | clock tree, global route with hold repair, detailed route and fill, one hold repair round on the extracted routed database (routing the signal wires again), a held-wire round for the endpoints left under 7 ps (`HELD_MARGIN`), final database, GDS and netlist; every hold repair may use the kit's delay cells (`flow/hold_cells.tcl`) |
| `make eco-repair-trial-held`, `make eco-repair-trial-held-free` | held-wire hold repair round on the final database (`HELD_TRIAL_MARGIN`, default 8 ps; `HELD_TRIAL_PERCENT`, default 1%), the second also freeing the wires on M1 and M2 over the new cells; no later stage reads the result |
| `make eco-repair-trial-release` | the release round on the final database (`HELD_TRIAL_MARGIN`, `HELD_TRIAL_PERCENT`, `RELEASE_PASSES`, default 5): the repair, then passes that route the round's nets in a cropped copy with every other wire held (`flow/eco_crop_route.tcl`), probe the new wires with the router's checker (`flow/eco_probe.tcl`) and free the held nets that markers name (`flow/eco_held_release.tcl`), until the round's check passes; no later stage reads the result |
| `make eco-repair-trial-release-signoff` | the release round's result through the final report and GDS steps, then the sign-off command's drc and slack checks on it |
| `make eco-repair-trial-fixed`, `make eco-repair-trial-fixed-signoff` | the release round with the kept wires held as regular wiring of type FIXED in its odd passes (`RELEASE_HELD=fixed`), and its result through the final report, GDS and the sign-off command's drc and slack checks; no later stage reads the result |
| `make marker-classes-test` | the round's marker classes (`scripts/eco_marker_classes.py`) on four logs of run r24 and a missing one: two pass, three fail (in `make ci`) |
| `make eco-repair-trial-route`, `make eco-repair-trial`, `make eco-repair-trial-route-held` | older trials of the round on the detailed route's or the final database; no later stage reads the result |
| `make hold-classes` | clock skew by branch and hold buffers by class on the tree's database, and the same check failing on a damaged copy |
| `make hold-estimates` | hold slack of every endpoint near zero on the routed database, extracted and on placement and global-route estimates, split into launch clock, data and required time (`HOLD_ESTIMATES_DB`, `HOLD_ESTIMATES_SPEF`, `HOLD_ESTIMATES_LIMIT`), and with `HOLD_ESTIMATES_CLOCK_SPEF` on global-route estimates with a clock-only extraction read in; fails on a missing extraction |
| `make clock-route-trial` | the clock nets of a copy of the global-routed database routed alone and extracted (`flow/clock_route.tcl`), for `HOLD_ESTIMATES_CLOCK_SPEF`; no stage reads the result |
| `make signoff` | for each revision (`signoff-base`, `signoff-eco`), the whole sign-off run on its final layout, then the project's own checks on it; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make release` | the release bars of both revisions, each in a run and folder of its own, after `make signoff` has recorded their figures |
| `make eco-rtl` | ECO revision's RTL: the patch in `eco/` applied to a copy of `rtl/` in `build/eco/rtl`, stopping on any hunk that does not apply |
| `make eco-bench`, `make eco-mutants` | lock, design and testbench checks, then mutants and coverage, of the ECO revision's RTL |
| `make eco-synth`, `make eco-layout` | ECO revision's synthesis netlist, then its final database, GDS, netlist and DEF in `build/muskrat_tf_eco` from the base's final database: the touched nets routed alone (`revision-touched-round`; `6_1_touched.result` says whether the round passed or every signal wire was routed again), then a held-wire round (`revision-held-round`; `6_1_held.result` says whether its database was taken) |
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

# Muskrat-TF

Muskrat-TF is the second-stage track fitter of one tower of a track trigger.
It takes fitted 8-layer tracks from the first stage, predicts where each
track crosses four extra layers, searches those layers' hit banks for the
nearest hit, refits all 12 layers with a linear fit, removes duplicate
tracks and sends the results on. The block is `muskrat_tf`, implemented flat
in ASAP7 at 962 MHz with 14 SRAM macros, from hand-written SystemVerilog
through OpenROAD-flow-scripts with the project's own floorplan, grid, scan
and clock scripts.

![Routed layout, run r25](runs/r25_routed.png)

The picture is the base's final database of run r25 (stages of commit 358947b), drawn by
`scripts/layout_picture.py`: the ten 2048x39 SRAMs along the south edge,
the four hit banks along the north edge, and the standard cells coloured by
unit.

## Status

Run r26 (runs/r26_stop_status.rst, commit b203b84) changed the testbench
and its cases only: `STATUS.IDLE` is now read with `RUN` set and nothing
in flight, and while the track stream has yet to take a stop event that
the hit stream has taken, so a fault that lets `IDLE` follow the hit
stream's stop rule alone fails two bench runs. The RTL is that of
4d1a077. At 6e2d293 the bench, the ECO revision's bench, mutants and
coverage of both pass; CI passed at b203b84 in 36 minutes, beside the
base's rebuild. The base, rebuilt from an empty build folder at 6e2d293,
gives run r25's figures (first route 15,021 violations after its first
iteration, +22.7 ps setup at SS and +7.5 ps hold at FF after the held
round). The sign-off command passes on it at 6e2d293 (`SIGNOFF PASS muskrat_tf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, 41 minutes at 12 jobs), its gate simulation running the new cases (20 of 20) and its record check matching runs/signoff.csv (18 of 18); the own layout checks were not run on this database. The ECO revision's layout was not rebuilt on this machine, so its
gate simulation with the new cases was not run; its figures below are
run r25's.

**Released as 1.3 (tag `v1.3`).** Both revisions were rebuilt from
synthesis in run r25 (runs/r25_run_control.rst) after a run control fix
in the RTL, and signed off again. The base passes the sign-off command (`SIGNOFF PASS
muskrat_tf: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`, `make signoff-base SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`
at 358947b, 46 minutes with the own checks) and its own checks.
The ECO revision passes it on its own layout (`SIGNOFF PASS
muskrat_tf_eco: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record`, `make signoff-eco SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`
at 358947b, 27 minutes for the command) with its own checks. The base
also passes its release bars (`SIGNOFF PASS muskrat_tf: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`, 51 minutes at 3
jobs), and so does the revision (`SIGNOFF PASS muskrat_tf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults`, 20 minutes at 10 jobs).

Run r25 in short:
- RTL (commit 4d1a077): with `CTRL.RUN` cleared, a track event whose hit
  event the source had skipped or cut waited at the hit search for good,
  so `STATUS.IDLE` never set and constant access was refused. The hit
  search now drops such tracks once the hit stream has stopped (port and
  register interface, section 3.4). The `run_stop` bench run holds both
  sequences and fails on the previous RTL (`STATUS.IDLE never set`).
- Layout: the machine had been replaced with its build folder, so the
  change went through a new run from synthesis rather than an ECO on the
  frozen database. The held-wire round now gives a delay cell to each
  endpoint under its margin on the extraction that the repair leaves
  alone, since the repair reads estimates once the incremental route has
  started (commit 341495f; the database would otherwise have kept -1.1 ps
  of hold at FF). Both revisions' held rounds route by the release round
  with the kept wires held as FIXED wiring (commit 358947b), because the
  held-wire route left a Corner Spacing marker.
- Setup at SS is +22.7 ps, against +71.3 ps in run r23. The new
  placement puts a loader write-buffer clock gate enable at the end of the
  worst path (from the hit intake's read pointer), at -3.2 ps on the
  routed database before the ECO stage's repair.

Releases 1.0 (tag `v1.0`, run r22), 1.1 (`v1.1`, run r23) and 1.2
(`v1.2`, run r24) stand at their tags, with the RTL before the fix. The
`v1.3` tag is on the commit that records run r25's release runs.

The RTL was frozen at commit f4f8fb1 and has changed once since, at
4d1a077, for the failing run control sequences above. The core was sized
from 10,156 um2 of cells, estimated from the synthesized 8-lane netlist
with every flop counted as its scan twin, and 36,678.74 um2 of macros,
which at the specification's starting utilization of 56% is a square of
289.17 um on a die of 291.33 um. An RTL change needs a reason from a
report, a review row or a failing test, given in its commit.

The table gives every target against its measured result, with the commit
and run that produced it. The base's stages are run r25's: synthesis to
the ECO stage at the stage inputs of 4d1a077, the held-wire round and the
final database at 358947b. Each stage is keyed by the content of its
inputs, so `make` at the newest commit reuses all of them. CI (`.ci/run`, a clean clone with an empty home)
passed at b203b84 in 36 minutes, beside the base's rebuild (run r26);
at f9798ec in 14 minutes (run r25).

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | setup slack >= 0 | +22.7 ps SS, +169.5 ps TT, +231.0 ps FF; shift +664.0 ps SS; TNS 0 (sign-off; r23: +71.3 ps SS) | 358947b, r25 | closed |
| Hold at every corner, FF included | >= 0 | +15.6 ps SS, +13.8 ps TT, +7.5 ps FF, both modes, TNS 0 (sign-off); -0.6 / -10.9 ps at SS / FF on the routed database before the ECO stage, -1.1 ps at FF after it | 358947b, r25 | closed |
| Hold buffers | 5,500 (specification section 10, derived again) | 1,657 after the tree, 99 at global route, 645 cells in the ECO round (its hold and setup repair together) and 5 delay cells in the held round: at most 2,406 in all (r23: 3,398) | 358947b, r25 | closed |
| One-cycle hit-search loop | met in one cycle, one bank read a step | setup met after routing; assertion and trace pass in the bench | 358947b, r25 | closed |
| Sustained rate | at most 34 cycles a track (8 lanes) | 33.99 | 4d1a077, r25 bench | closed |
| Die area | at most 84,874 um2 | 84,873 um2 (291.33 um square) | 358947b, r25 | closed |
| Logic cells | plan 52,000, size bar 78,000 | 61,461 at 8 lanes | 358947b, r25 | closed (size check) |
| Starting utilization | 56% | 55.66% placed | d41565a, r13 | closed |
| SLVT share | at most 35% of cells | 22.29% of 70,573 cells (base) after routing (own check; fails at a 10% limit); 22.28% of 70,673 cells (ECO revision) | 358947b, r25 | closed |
| Utilization, cell area | 56% starting | 57.40% after routing (sign-off figure), cell area 11,013 um2, wire 422,758 um | 358947b, r25 | measured |
| Floorplan, scan and port-buffer targets | pin sides, macro row, chains within 10%, a buffer at every port | pass; chains 758 to 759 and 91; fails on each of 7 damaged copies | 358947b, r25 (sign-off target) | closed |
| Port-register clock offset | within 52.0 ps of the mean | 30.7 ps SS, 18.4 ps FF after routing (own report, `make clocks`); sign-off clocks pass | 358947b, r25 | closed |
| Clock pins on trunk nets, clock slew | none; at most 60 ps | none (own report, and it fails on a copy with a trunk sink); clock slew 38.7 ps; sign-off clocks pass | 358947b, r25 | closed |
| Capacitance, slew, port buffers | within Liberty, a buffer at every port | sign-off electrical pass | 358947b, r25 | closed |
| Clock skew and insertion | reported | 118.8 ps skew and 438.7 ps mean at SS, 88.3 ps and 272.8 ps at FF (sign-off and own report); clock slew 38.7 ps; port-register skew 30.7 ps | 358947b, r25 | measured |
| Testbench, workload trace, coverage, mutants | pass | bench 14 of 14 (run_stop with seven stops, two of them with `STATUS.IDLE` read while the track stream has yet to take the stop event), ECO revision 16 of 16; coverage (lines 99.80%, branches 99.10%) and mutants (96.67%, control 95.0%) pass, the two known survivors; a fault that lets `IDLE` follow the hit stream alone fails constants and run_stop | b203b84, r26 | closed |
| Gate simulation, equivalence, RTL, size, structure, crossings | pass | pass on the final netlist | 358947b, r25 | closed |
| DRC, routing | clean | 0 markers on the kit deck (58,895 markers in the rules that stock blocks break, not judged); routing pass (router's checker afresh, opens, shorts) | 358947b, r25 | closed |
| LVS | clean | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | 358947b, r25 | closed |
| IR drop, power | 3% per rail; workload power | 0.64% (4.49 mV) static; 90.6 mW on the workload, of which 74.0 mW SRAMs | 358947b, r25 | closed (estimates) |
| Scan shift, four-state reset run | pass | all 17 chains shift on the full final netlist and on the reduced one, base (12,222 scan flops) and ECO revision (12,224, its two new flops in chains); four-state pass (base); each fails on its damaged copy | 358947b, r25 | closed |
| Detailed routing | clean, in reasonable time | 0 violations; first route 35.0 min at 14 threads, 31.7 GB peak (15,021 violations after the first iteration); the ECO round's repair and route of every signal wire 38.8 min; the held round by the release round 22 min (13 nets, router 9.9 min at 8 threads) | 358947b, r25 | closed |
| Repair on the routed database | a few hundred buffers routed in 30 min | held rounds by the release round with FIXED kept wiring in run r25: base 5 delay cells, 13 nets, 22 min (router 9.9 min at 8 threads, 0 markers); revision 26 cells, 54 nets, 26 min (router 11.1 min). Trial on r23's final database (`make eco-repair-trial-fixed`, 10 ps, 1%, run r24): 314 cells, 646 nets routed in 20.5 to 21.6 min at 8 threads with 0 router markers and no kept net changed, the round 34 min; its result passed the sign-off command's drc, routing and slack checks. The base's ECO stage still routes every signal wire (645 cells at 9 ps, 38.8 min in r25) | 358947b, r25; aeff224, cb415b2, r24 | open (base's ECO stage not switched) |
| Whole sign-off run, base | SIGNOFF PASS | SIGNOFF PASS muskrat_tf: 28 passed; 6 not applicable (`--record`, 46 min with the own checks at 6 jobs); release bars: SIGNOFF PASS muskrat_tf: 29 passed; 5 not applicable (51 min at 3 jobs, beside the revision's layout); own checks pass | 358947b, r25 | closed |
| ECO revision | SIGNOFF PASS | SIGNOFF PASS muskrat_tf_eco: 29 passed; 5 not applicable (`--record`, 27 min for the command at 8 jobs). Setup +22.6 / +169.9 / +230.3 ps (shift +664.0 / +766.2 / +818.8), hold +19.8 / +13.8 / +7.0 ps at SS / TT / FF, both modes, TNS 0; 122 cells added (2 flops), 22 removed, 0 moved or resized; the 213 touched nets and 13 kept nets that markers named (one a clock leaf net) routed by the touched-net round in 43 min (three passes, 27.7 min in the router at 8 threads, 20.4 GB), then the held round (26 cells, 54 nets, 26 min); 298 nets routed again by the sign-off command's count; clock slew 54.3 ps (base 38.7 ps); own checks pass (scan shift through the revision's chains, reduced and full netlist, 12,224 scan flops in chains, each failing on its cut copy; SLVT share 22.28% of 70,673 cells); release bars: SIGNOFF PASS muskrat_tf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults (20 min at 10 jobs) | 358947b, r25 | closed |
| Hand-off views, ECO revision | built and read back | built from the revision's final database, one session a corner: VIEWS CHECK PASS, each of 4 damaged copies fails; clock to `trk_out_tvalid` 818.8 / 616.8 / 500.5 ps, within 0.3 ps of the base's | 358947b, r25 | closed |
| Hand-off views, base | built and read back | GDS, LEF, Liberty and SPEF at three corners (one session a corner), netlist, SDC of both modes, from the final database; VIEWS CHECK PASS, and each of 4 damaged copies fails; clock to `trk_out_tvalid` 819.0 / 617.1 / 500.7 ps (r23: 793.8 / 609.6 / 504.0) | 358947b, r25 | closed |

The sign-off command is run on each revision's final database by
`make signoff`; in runs r22 to r25 its two parts ran as `make signoff-base` and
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

- The ECO revision's touched-net round routes the 213 touched nets and
  the kept nets that its markers name (13 in run r25, one of them the
  clock leaf net `clknet_leaf_425_clk_regs`; 10 in run r24), not the
  touched nets alone. Its check lets through markers that name one net
  only, of the four kinds that the router's checker reports by the
  hundred on every database that this router routed in full
  (`scripts/eco_marker_classes.py`), and relies on the sign-off command's
  routing and drc checks for that kind. Freeing a clock net lets the
  round route it again: the revision's clock slew is 54.3 ps against the
  base's 38.7 ps (limit 60 ps) in run r25. Should the round fail, the
  stage routes every signal wire again (`flow/eco_revision_route.tcl`);
  that fallback was started twice (runs r24 and r25, the second after the
  round's router was killed for lack of memory) and stopped both times,
  so it has not run to its end at this commit.
- A held-wire round routes a few nets that no repair changed: 13 nets
  for the 10 whose wires the base's round of run r25 removed, and 5 in
  the revision's round of run r24, which added no cell. They have wires
  in the round's start database and lose them in its edit session; the
  step that removes them (most likely the incremental global route's
  end) was not found.
- The held round's delay cells at endpoints that its repair leaves alone
  (commit 341495f) are sized by the change of slack on placement
  estimates, added to the extracted slack. In run r25 the five cells were
  expected to lift their endpoints to +8.8 ps or more at FF; the round's
  extraction after its route gives +7.5 ps as the worst hold, at another
  endpoint, so each landed over the 7 ps margin, but the expectation is
  not checked endpoint by endpoint.
- A stop reaches `IDLE` only when the hit stream meets its stop rule
  (interface, section 3.4): if the hit source sends nothing after an
  earlier event and never offers a later one, the hit stream is not
  stopped and the stop event's tracks still wait. The run_stop sequences
  offer the next event on both ports.
- Setup at SS is +22.7 ps in run r25 (+71.3 ps in run r23) on the same
  flow. The worst path, from the hit intake's read pointer to a loader
  write-buffer clock gate enable, came with the new placement and was
  repaired by the ECO stage from -3.2 ps; its cause was not studied.
- In run r25 the revision's first layout stage was killed by the kernel
  for lack of memory (its router at 19.6 GB beside the base's sign-off
  run at 6 jobs and the round's own checker at 14.4 GB), and was run
  again after the base's sign-off had passed its larger steps.
- The stock final report gives a static IR drop of 3.06% on VDD and
  3.19% on VSS at the slow corner on the revision (run r19), over the 3%
  budget. It feeds the grid with the stock settings and is not the
  sign-off command's figure, which is 0.65% for both revisions.
- A whole rebuild with both revisions' sign-off and release runs takes
  about four hours on this machine (run r25: about two hours to the
  base's final database at the pinned thread counts, without its two
  failed held rounds; run r22: 1 hour 55 minutes to the
  base's final database, about 45 minutes for the revision's layout, and
  half an hour for each sign-off or release run; run r23 rebuilt from the
  tree on in 1 hour 46 minutes to the base's final database). A replaced
  machine has four times cost the project its signed-off databases
  (runs r16, r19, r21 and r25).
- Hold after routing needs the ECO stage: the margins before routing
  leave misses of up to 11 ps (runs r23 and r25; 30 ps in run r13 with BUFx2 hold
  buffers), at fit SRAM write enables and fit enable registers whose
  clocks come over buffer-pair wires of up to 233 um. Its round routes
  every signal wire again (39 minutes in run r25), and the coupling of
  the new wires to the kept clock wires moves arrivals by a few
  picoseconds, which the held-wire round at 7 ps then repairs. The
  flow's worst hold after it is +7.5 ps at FF (sign-off, run r25). The hold
  estimates report of run r22 lays most of the error before routing on
  the clock (estimated arrivals about 40 ps late, and up to 10 ps of
  launch-to-capture difference); run r23's clock-first trial showed that
  routing the clock nets first does not remove it, since the clock nets
  routed alone lack the coupling to the signal wires routed after them
  (slack change 5% to 95% of -12.3 to +10.6 ps at FF, against -9.8 to
  +2.2 ps on global-route estimates).
- Hold buffers: within the budget since run r23 (at most 2,406 of 5,500
  in run r25), with the kit's delay cells. The ECO round still adds
  hundreds at a 9 ps margin (645 cells in run r25, 846 in run r23),
  which covers the spread of a route of every signal wire (an 8 ps
  margin left misses in run r15), where the budget assumed an
  incremental repair of about 250.
- The base's ECO stage (`make eco`) still routes every signal wire again
  (39 minutes in run r25). Its held-wire round and the revision's rounds
  route by the incremental round below since run r25. The incremental round that the closure plan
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
  The ECO stage was not switched to the round: run r25 rebuilt from
  synthesis for the RTL change, with the ECO stage as it was. Earlier ways of holding the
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
| `make cts`, `make grt`, `make route`, `make eco`, `make held`, `make final` | clock tree, global route with hold repair, detailed route and fill, one hold repair round on the extracted routed database (routing the signal wires again), a held-wire round for the endpoints left under 7 ps (`HELD_MARGIN`) on the extraction, which routes their nets by the release round with the kept wires held as FIXED wiring, final database, GDS and netlist; every hold repair may use the kit's delay cells (`flow/hold_cells.tcl`) |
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
| `make eco-synth`, `make eco-layout` | ECO revision's synthesis netlist, then its final database, GDS, netlist and DEF in `build/muskrat_tf_eco` from the base's final database: the touched nets routed alone (`revision-touched-round`; `6_1_touched.result` says whether the round passed or every signal wire was routed again), then a held-wire round by the release round, as the base's (`revision-held-round`; `6_1_held.result` says whether its database was taken) |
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

# Muskrat-TF

Muskrat-TF is the second-stage track fitter of one tower of a track trigger.
It takes fitted 8-layer tracks from the first stage, predicts where each
track crosses four extra layers, searches those layers' hit banks for the
nearest hit, refits all 12 layers with a linear fit, removes duplicate
tracks and sends the results on. The block is `muskrat_tf`, implemented flat
in ASAP7 at 962 MHz with 14 SRAM macros, from hand-written SystemVerilog
through OpenROAD-flow-scripts with the project's own floorplan, grid, scan
and clock scripts.

![Routed layout](runs/routed.png)

## Status

The design is **not signed off**. Run r10 (commit fac8b8c) took the full
design to GDS, and the whole sign-off run on that GDS, in both modes, ended
`SIGNOFF FAIL`: 24 checks pass, and slack (hold), clocks and electrical
fail, each by a few items that are listed in `signoff/pending` with their
figures. Setup is met at every corner after routing, the layout has no DRC
marker or router violation, and LVS passes. The repair on the routed
database did not finish in that run (runs/r10_first_gds.rst), so the hold
misses of routing stand. Later commits cut the hold buffers by more than
half (run r11) and fix the port-register clock offset at the tree; they
have not yet been routed.

The RTL is frozen at commit f4f8fb1, the last change to `rtl/`. The core
was sized from 10,156 um2 of cells, estimated from the synthesized 8-lane
netlist with every flop counted as its scan twin, and 36,678.74 um2 of
macros, which at the specification's starting utilization of 56% is a
square of 289.17 um on a die of 291.33 um. The placed database at freeze
holds 9,863 um2 of cells, a starting utilization of 55.66% (floorplan
check). From here on
an RTL change needs a reason from a report, a review row or a failing test,
given in its commit.

The table gives every target against its measured result, with the commit
and run that produced it. CI (`.ci/run`) passed at commit d07047d in 34
minutes, over its aim of 20, of which synthesis takes about 10, and again at
commit 81a9d6a (a clean clone, 35 minutes).

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | setup slack >= 0 | +55.4 ps after routing (TT +167.9, FF +209.9); shift +696.2 ps | fac8b8c, r10 | closed on r10 |
| Placed setup slack at SS (plan gate) | no worse than -52 ps | +35.63 ps, TNS 0 | d07047d, r09 (CI) | closed |
| One-cycle hit-search loop | met in one cycle, one bank read a step | +259.5 ps placed (worst of 4 banks); assertion and trace pass | d07047d, r09 | closed at placement; routed setup met in r10 |
| Hold at every corner, FF included | >= 0 | -24.1 ps SS, -13.4 ps TT, -24.3 ps FF after routing (33, 61 and 290 endpoints) | fac8b8c, r10 | open: pending row |
| Hold buffers | plan budget about 3,300 | 12,373 after the tree (r10); 5,278 with branch stitching | fac8b8c r10, cbdc57f r11 | open |
| Sustained rate | 17 cycles a track (locked, 16 lanes) | 33.99 at `FIT_LANES` 8 | 7bbc808, bench workload | open: pending row, the locked goal assumes 16 lanes |
| Logic cells | plan 52,000 | 61,623 at 8 lanes (76,434 at 16) | fac8b8c, r10 | planned size corrected in the specification |
| Starting utilization | 56% | 55.66% placed; 58.27% after routing | d07047d r09 (CI), fac8b8c r10 | closed |
| SLVT share | at most 35% of cells | 19.54% after routing (24.03% placed) | fac8b8c, r10 | closed |
| Floorplan and scan targets | pin sides, macro row, chains within 10% | pass, chains 758 to 759 and 91 | d07047d, r09 (CI) | closed |
| Testbench, workload trace, coverage, mutants | pass | pass in the whole run; lines 99.6%, branches 98.6%, mutants 96.7% and 95.0% | fac8b8c, r10 | closed |
| Gate simulation, equivalence, RTL match, size, structure, crossings | pass | pass on the final netlist | fac8b8c, r10 | closed |
| Port-register clock offset | within 52.0 ps of the mean | 90.8 ps SS, 77.8 ps TT, 69.9 ps FF after routing; 28.4 ps and 22.0 ps after the tree with the fix | fac8b8c r10, 845aa6a | open: pending row |
| Clock-pin slew at TT | at most 60 ps | 180 ps on 2 of 12,221 pins (trunk-net sinks) | fac8b8c, r10 | open: pending row |
| Capacitance, port buffers | within Liberty, a buffer at every port | 2 pins over (25.22 fF against 23.04); `scan_in[9]`, `scan_in[16]` unbuffered | fac8b8c, r10 | open: pending row |
| IR drop | 3% per rail | 0.62% (4.35 mV), estimate on the SRAMs' stated power | fac8b8c, r10 | closed |
| Power | workload power | 90.5 mW, of which 74.0 mW SRAMs (estimate) | fac8b8c, r10 | measured |
| DRC, LVS, routing, antennas | clean | 0 markers (180 of 900 windows), LVS pass, 0 router violations, no antenna rules in the kit | fac8b8c, r10 | closed on r10 |
| Four-state reset run, scan shift | pass | four-state pass on the RTL; all 17 chains shift on the final netlist; each fails on its damaged copy | fac8b8c, r10 | closed |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL: slack, clocks, electrical; goals open | fac8b8c, r10 | open |

The sign-off command is run on the final database by `make signoff`. In run
r10 the final stage was run by hand on the routed database, because the ECO
stage had been stopped, so that database is not what `make final` now
builds: the ECO stage now routes every net again when it repairs anything.

The ECO revision (`CTRL.SKIP_MARKED`, specification section 11) exists as
RTL and tests only. Its RTL is the frozen RTL with the patch in `eco/`, and
`signoff/muskrat_tf_eco.toml` judges its function with the base's locked
limits. Lock, design, bench, coverage and mutants pass on it, and its
workload run reproduces the base's recorded trace.

Its layout is a stage on the base's final database (`make eco-layout`).
`eco/patch_cells.py` compares the synthesis netlists of the base and the
patched RTL by random simulation and lists the cells that the base lacks,
and `flow/eco_revision.tcl` adds them with every base cell locked, hangs the
two new flops on clock leaves and scan links of their own branches, and
routes the changed nets again. On a clock-tree database of the current
placement it added 95 cells (91 from the patch, 2 buffers, 2 flops),
removed 20 that the old read-back left unread, and moved or resized no
existing cell. The scan shift passed there with the new flops in chains 4
and 12. Its routing part, its GDS and the sign-off run of the revision have
not been run yet.

## Open items and known weaknesses

- Hold after routing misses by up to 24 ps: scan inputs without a port
  buffer at SS and TT, and the fit SRAMs' write enables at FF. The global
  route estimate read +4.5 ps (fast) and +13.0 ps (slow) on the same
  paths, so the 5 ps margin there does not carry through routing.
- The repair on the routed database needs a full detailed route (about two
  hours at 8 threads), because the router reassigns every guide. The first
  attempt, which kept the unchanged wires, was stopped at 648,140
  violations.
- Detailed routing takes about two hours at 8 threads and 31 GB, most of
  it on M2 violations at the cells' pins. Commit 2fc6a42 moves global
  routing up from M2 and M3, judged so far only at global route.
- Hold buffers after the tree are 1.6 times the budget even with branch
  stitching, now mostly on functional paths between clock branches and
  from input ports.
- Two flops hang on a trunk net of the clock tree behind a long-wire
  buffer, with 180 ps of clock slew.
- The port-register fix and branch stitching have been judged at the
  clock tree and global route only.
- Two mutants survive that no input allowed by the interface can show
  (runs/r08).
- CI runs the scan shift on the placed netlist reduced to its scan and
  clock paths, with clock-gate enables tied low (about 2 minutes each for
  the pass and its failing copy in Icarus). The run on every cell of the
  netlist, with the other inputs random, takes about 6 minutes each and is
  run only by the sign-off target. Both simulations have zero delay, so
  they show the chains' order and function, not their hold timing.
- The workload's cycles per track is an average over the steady state, not
  a check of every 17-cycle window.
- The hand-off views (`make views`, `make check-views`) have not been built
  from a routed database. They were built and checked on a placed database
  and on one with a clock tree, both with placement estimates in place of
  extraction. The placed one, which has no clock tree, fails the check
  that the fast view's clock-to-output lies below the slow view's.
- CI takes about 34 minutes against an aim of 20.
- The ECO runs are not part of `make ci`.
- The ECO run that writes `SKIP_MARKED` during an event relies on margins:
  the write waits behind an APB read (about 8 `pclk` cycles), so that the
  event's first track reaches the hit search first, and the event's later
  tracks follow 255 cycles apart. These times were not measured. Copies of the
  RTL that sample the bit for every track, or not at all, were seen to fail
  it.
- `signoff/muskrat_tf_eco.toml` repeats the base configuration's ports,
  modes, macros, crossings and structure entries, because an included file
  can not change the design description. A change to one must be made in
  both.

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
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | clock tree, global route with hold repair, detailed route and fill, repair on the extracted routed database, final database, GDS and netlist |
| `make signoff` | the whole sign-off run on the final layout, then the project's own checks on it |
| `make eco-rtl` | ECO revision's RTL: the patch in `eco/` applied to a copy of `rtl/` in `build/eco/rtl`, stopping on any hunk that does not apply |
| `make eco-bench`, `make eco-mutants` | lock, design and testbench checks, then mutants and coverage, of the ECO revision's RTL |
| `make eco-synth`, `make eco-layout` | ECO revision's synthesis netlist, then its final database, GDS, netlist and DEF in `build/muskrat_tf_eco` from the base's final database |
| `make eco-scan-shift` | a shift through every scan chain of the ECO revision, with its failing copy |
| `make views` | hand-off views: GDS, LEF abstract, Liberty and SPEF for each corner, netlist, SDC for each mode |
| `make check-views` | the views read back against the final database, and the same check failing on damaged copies |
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

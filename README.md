# Muskrat-TF

Muskrat-TF is the second-stage track fitter of one tower of a track trigger.
It takes fitted 8-layer tracks from the first stage, predicts where each
track crosses four extra layers, searches those layers' hit banks for the
nearest hit, refits all 12 layers with a linear fit, removes duplicate
tracks and sends the results on. The block is `muskrat_tf`, implemented flat
in ASAP7 at 962 MHz with 14 SRAM macros, from hand-written SystemVerilog
through OpenROAD-flow-scripts with the project's own floorplan, grid, scan
and clock scripts.

![Placed layout](runs/placed.png)

## Status

The design is **not signed off**, and the full sign-off run has not been
made. The block is placed on the designed floorplan and meets the
placed-timing gate, its clock tree meets setup and hold at both corners
before routing, and global routing has no overflow. Detailed routing has
not yet finished on any pass: the first passes packed the band too densely
for the router (run r07), and the spread placement of run r09 was still
routing when this table was written. The RTL is not frozen. The table gives
every target against its measured result, with the commit and run that
produced it. CI (`.ci/run`) passed at commit d07047d in 34 minutes, over its
aim of 20, of which synthesis takes about 10.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 30 ps uncertainty | setup WNS >= 0 after routing | +10.2 ps after global route; placed +35.63 ps | d07047d, r09 | open: not routed |
| Placed setup slack at SS (plan gate) | no worse than -52 ps | +35.63 ps, TNS 0 | d07047d, r09 (CI) | closed |
| One-cycle hit-search loop | met in one cycle, one bank read a step | +259.5 ps placed (worst of 4 banks); assertion and trace pass | d07047d, r09 | closed at placement |
| Hold at every corner, FF included | >= 0 | after the tree +1.0 ps fast, +6.6 ps slow; after global route -9.3 ps fast | d07047d, r09 | open: not routed |
| Sustained rate | 17 cycles a track (locked, 16 lanes) | 33.99 at `FIT_LANES` 8 | 7bbc808, bench workload | open: pending row, the locked goal assumes 16 lanes |
| Logic cells | plan 52,000 | 61,601 at 8 lanes (76,434 at 16) | bc2ee3d, r01 | planned size corrected in the specification |
| Starting utilization | 56% | 55.66% | d07047d, r09 (CI) | closed |
| SLVT share | at most 35% of cells | 24.03% placed | d07047d, r09 (CI) | closed at placement |
| Floorplan and scan targets | pin sides, macro row, chains within 10% | pass, chains 758 to 759 and 91 | d07047d, r09 (CI) | closed at placement |
| Testbench on RTL | BENCH PASS in every run | 10 of 10 runs pass | d07047d, CI | closed |
| Workload trace against the plain loop | cycle for cycle | 224 of 224 beats | d07047d, CI | closed |
| Mutants | 26 of 30, 14 of 20 | pass, 2 survivors that no legal input shows | d07047d, r08 | closed |
| Coverage | 90% lines and branches | pass | d07047d, CI | closed |
| Early sign-off (constraints, taps) | pass | pass | d07047d, CI | closed |
| Gate simulation, equivalence, RTL match, size, structure, crossings | pass | each passes on the placed database of r04 (`--only ... -D stage=placed`) | RTL f4f8fb1, r04 | open: not run on a final layout |
| Four-state reset run, scan shift | pass | pass, 17 chains shifted | d07047d, CI | closed |
| Clock skew at port registers | within 52 ps of the mean | 66.1 ps slow, 52.0 ps fast after the tree | 9e6be83, r06 | open |
| IR drop | 3% per rail | not measured | | open |
| Power | workload power | not measured | | open |
| DRC, LVS, antennas | clean | not run | | open |

## Open items and known weaknesses

- No pass has finished detailed routing, so DRC, LVS, antennas, IR drop,
  power, routed timing and the whole sign-off run are still to come.
- Hold repair after the clock tree needs about 12,400 buffers, four times
  the plan's budget, mostly on scan links whose flops sit on gated and free
  branches that split at the root. Re-stitching the chains within one clock
  branch is the planned fix.
- The port registers' clock arrival lies 66 ps from the mean at the slow
  corner, against 52 ps (r06).
- The repair after global routing is skipped to save its runtime, so the
  small misses after global route stand until a repair on the routed
  database.
- Two mutants survive that no input allowed by the interface can show
  (runs/r08).
- The scan shift simulation runs on the netlist reduced to its scan and
  clock paths, with clock-gate enables tied low, so the gates' enable paths
  are not exercised there.
- The workload's cycles per track is an average over the steady state, not
  a check of every 17-cycle window.
- The four-state Icarus run relies on the testbench driving inputs away
  from the clock edge, because the zero-delay latch model of the clock gate
  races an enable that changes on the edge.
- CI takes about 34 minutes against an aim of 20.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `sim/` | simulation models of the two SRAM macros (plain write) and the ICG cell |
| `tb/`, `tests/cases/` | self-checking testbench, generated cases with their generator, recorded workload trace |
| `model/` | reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings, outline, floorplan, pins, power grid, scan scripts |
| `scripts/` | own checks: floorplan and scan targets, SLVT share |
| `signoff/` | sign-off configuration and the locked limits |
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
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global route, detailed route and fill, final database, GDS and netlist |
| `make views` | hand-off views: LEF abstract, Liberty for each corner, SPEF, netlist, SDC |
| `make clocks` | clock insertion and skew at the registers and port registers of the final layout |
| `make early` | sign-off constraint and tap checks on the placed database |
| `make check-floorplan` | floorplan and scan targets, and the same check failing on damaged copies |
| `make vt-share` | SLVT share of the placed cells |
| `make four-state`, `make scan-shift` | reset check in four-state simulation, and a shift through every scan chain of the placed netlist, each with its failing copy |
| `make ci` | all of the above, as CI runs it |

The test command is `.ci/run`, which runs `make ci`.

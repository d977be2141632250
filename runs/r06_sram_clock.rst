==========================================
Run r06: SRAM clocks by arrival
==========================================

The clock tree of run r05 was studied at the clock-tree stage, in a scratch
build from the same placed database, before the second pass. Hold before
repair at the fast corner had 5,773 failing endpoints (799 SRAM inputs,
3,418 scan inputs, 1,556 data inputs), worst -139.3 ps. The SRAMs arrived
20 to 190 ps after the registers that launch into them, because their clock
pins, at the south end of the macro row, hung at the end of leaf wires of
up to 84 um. Registers behind the 162 clock gates arrived 20 to 50 ps before
the ungated ones at the slow corner.

Each candidate was judged on skew, the port-register offset of
``scripts/clock_skew.tcl`` and fast-corner hold before repair. The results
are compared below.

============================================= ============== =========== ==========================
Candidate                                     Skew slow/fast Port offset Fast hold before repair
============================================= ============== =========== ==========================
nearest leaf (r05)                            135.5 / 93.1   77.2 / 57.7 5,773 endpoints, -139.3 ps
delay buffer ahead of each early clock gate   108.4 / 78.2   63.3 / 50.1 6,601 endpoints, -139.3 ps
one BUFx12 at each SRAM pin, best-arrival net 136.5 / 101.5  85.5 / 68.1 5,662 endpoints, -83.5 ps
buffer pair per SRAM, measured delay model    113.7 / 82.3   66.1 / 52.0 5,452 endpoints, -56.3 ps
tree cluster size 12, diameter 30 um          230.6 / 154.1  83.2 / 68.1 5,743 endpoints, -152.7 ps
============================================= ============== =========== ==========================

Gate compensation was rejected because it was sized at the slow corner,
where the gated branches are early, but made them late at the fast corner
and added hold misses on scan links. The buffer pair per SRAM (commit
9e6be83, ``flow/cts_repair.tcl``) was taken: through the whole
clock-tree stage it needed 13,659 hold buffers instead of 15,184, and left
fast hold at +2.5 ps, slow hold at +4.2 ps and slow setup at +8.3 ps.

Still open: the port-register offset (66.1 ps at slow against the 52 ps of
5% of the period) and the roughly 5,000 scan and data endpoints whose
launch and capture registers lie on gated and free branches that split at
the root. Re-stitching the chains within one clock branch was not tried.

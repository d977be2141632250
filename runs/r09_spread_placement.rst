==========================================
Run r09: spread placement, judged at route
==========================================

The global placement density was lowered from 0.60 to 0.45 after run r07,
and the placed database was connected to its supplies (commit d07047d). The
head commit was placed by the CI run (``.ci/run``, 34 minutes, exit 0), and
a scratch build of the same settings was taken on through the clock tree
and global route, at 6 threads, to judge the change before detailed
routing.

The figures are compared with the second pass below.

================================= ============= ==============
Figure                            r07 (0.60)    r09 (0.45)
================================= ============= ==============
placed worst setup slack          +40.56 ps     +35.63 ps
densest 10 um bin after placement 66%           49%
hold buffers after the tree       13,659        12,373
densest bin after the tree        91%           64%
bins over 70% after the tree      26            0
slow setup after global route     -10.1 ps      +10.2 ps
fast hold after global route      -10.0 ps      -9.3 ps
global-route usage, overflow      8.44%, 0      8.67%, 0
================================= ============= ==============

The CI run at d07047d also gave a starting utilization of 55.66%, chains of
758 and 759 flops with a pclk chain of 91, an SLVT share of 24.03%, and a
pass from the early sign-off checks, the floorplan check, the four-state
run and the scan shift. ``runs/placed.png`` is drawn from that placed
database.

The one-cycle scan loop, timed on the CI placement from each bank's clock
pin to its own address pins, has a slack of 259.5 ps (``u_bank0``), 271.4,
323.4 and 271.7 ps for the four banks at the slow corner with estimated
wires, so the loop stays as first written.

Detailed routing of the spread placement was started at 8 threads and was
80% through its first iteration when this record was written, so no DRC
count or routed timing is given. The router's running count of open
violations, compared at the same points of the first iteration, was lower
than in run r07, as the table shows.

=================== ============= ==============
First iteration     r07 (0.60)    r09 (0.45)
=================== ============= ==============
20% done            2,974         2,516
70% done            8,722         7,507
80% done            9,008         7,872
=================== ============= ==============


==============================================
Run r11: scan chains stitched branch by branch
==============================================

Hold repair after the clock tree inserted 12,373 buffers in run r09, about
four times the budget of section 10 of the specification. The hold misses
before repair were sorted by the clock branch (a clock gate's output or the
free tree) of their launching and capturing registers, on a tree built from
the r09 placement with repair left out, at the fast corner. Scan links
between two branches were the largest class, and a link from a gated
branch to the free tree held the worst miss.

============================== =========== ============= ===========
Hold endpoints before repair   below 0 ps  below 5 ps    worst (ps)
============================== =========== ============= ===========
scan link, gate to gate        1,924       4,539         -49.2
scan link, gate to free tree   826         1,683         -113.2
scan link, free tree to gate   392         919           -37.1
scan link, within one branch   81          234           -42.5
functional, across branches    846         1,960         -85.1
functional, from input ports   349         719           -55.3
SRAM inputs                    387         809           -67.5
============================== =========== ============= ===========

Tracing each buffer of the r09 database to its endpoint put 8,169 of the
12,373 on links between branches. Of the 12,198 flop-to-flop links, 6,005
crossed a branch. The stitch was changed to walk the flops of each clock
net on their own (commit cbdc57f). Chain lengths stay at 758 and 759 flops,
with a ``pclk`` chain of 91.

Run r11 took that commit through placement, the clock tree and global
route in its own build, at the thread counts that the Makefile pins. Its
synthesis and floorplan are those of run r10.

============================== =============== ===============
Figure                         r10 (by column) r11 (by branch)
============================== =============== ===============
links between branches         6,005           145
fast hold before repair, worst -113.2 ps       -63.4 ps
fast hold before repair, total -72,603 ps      -28,478 ps
hold buffers after the tree    12,373          5,278
slow setup after the tree      +1.0 ps         +8.0 ps
fast hold after the tree       +1.0 ps         +3.5 ps
hold buffers at global route   874             674
slow setup after global route  +10.2 ps        +7.8 ps
fast hold after global route   +4.5 ps         +5.0 ps
global-route usage, overflow   8.67%, 0        8.78%, 0
============================== =============== ===============

The remaining buffers are mostly on functional paths between branches and
from input ports, which the stitch does not change. About 1,000 more
buffers went to functional paths than in r10, because 1,768 of the old
link buffers also fed logic on the same net and mended those paths too.
The flop-to-flop scan wiring grew from 33.7 to 40.7 mm, while the global
route's wire length grew by 0.15%. The scan shift simulation passed on the
r11 placement and failed with chain 7 cut. Run r11 was not taken through
detailed routing.


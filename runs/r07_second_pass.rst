=========================================
Run r07: second pass to routing
=========================================

Commit 9e6be83 (SRAM clocks by arrival) was run as ``make final`` from the
placed database of run r04, at 8 threads.

The timing summaries of the clock-tree and global-route stages read:

.. code-block:: text

   tree built         slow setup  -38.1 ps  TNS     -47.6 ps
                      fast hold   -56.3 ps  TNS  -78012.3 ps
   after repair       slow setup   +8.3 ps  TNS       0.0 ps
                      slow hold    +4.2 ps  fast hold +2.5 ps
   [INFO RSZ-0032] Inserted 13659 hold buffers.
   after global route slow setup  -10.1 ps  TNS     -46.1 ps
                      slow hold    +4.9 ps
                      fast hold   -10.0 ps  TNS    -360.5 ps

The figures before and after the SRAM clock change are compared below.

=============================== =============== ===============
Figure                          r05             r07
=============================== =============== ===============
hold buffers                    15,184          13,659
fast hold after repair          -50.6 ps        +2.5 ps
slow setup after global route   -5.4 ps         -10.1 ps
fast hold after global route    -75.5 ps        -10.0 ps
global-route overflow           0               0
wire after global route         540,688 um      537,446 um
=============================== =============== ===============

The global route used 8.44% of the routing resources with no overflow. The
small setup and hold misses after it come from the global route's wire
estimates, and the repair after global routing is skipped
(``SKIP_INCREMENTAL_REPAIR``) to save its runtime, so they stand until a
repair on the routed database.

The first iteration of detailed routing took 45 minutes and 27 GB and left
17,850 violations, most of them on M2 (4,908 end-of-line keep-out, 4,116
to recheck, 1,779 shorts) where the placer packed the cells of the band to
its target density of 0.6 and hold repair then added 13,659 buffers.

Diagnosis of the slow detailed route: the second iteration was still at 10%
after nine minutes, so the route could not finish within the session, and
this pass stops short of GDS. A density map in 10 um bins
(``cell area / bin area``) shows why. After placement (r04) the densest bin
held 66% and none exceeded 70%. After the clock tree and its repair, 26 bins
exceeded 70% and 12 exceeded 80%, with the densest at 91%, because the cell
area grew from 9,937 um2 to 11,738 um2 (hold buffers, the 954 buffers of the
scan enable net, clock buffers and upsizing) inside the blobs that global
placement had packed to its target density of 0.60. Only 445 of the 841
bins hold any cell, since the macro channels stay almost empty.

The next pass therefore lowers the global placement density so that the
band and the channels share the cells, buffers the scan enable net at
placement, and re-stitches the scan chains within one clock branch after
the tree, which removes most of the roughly 5,000 scan-link hold repairs
that the gated and free branches cause. Each is to be judged at global
route before detailed routing is started again.

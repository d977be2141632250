=========================================
Run r05: clock tree and global route
=========================================

Commit 35498f9 (the clock tree, routing and final stages) was run as
``make final`` from the placed database of run r04, at 8 threads. This
record covers the clock tree and global route. The first trial of the same
stage in a scratch build had stopped in hold repair on the buffer cap
(``RSZ-0060`` after 15,718 buffers), so this run raised the cap to 40% of
the instances and lowered the hold margin to 5 ps.

The tree was built from BUFx12 with M5 wire RC. The 14 SRAM clock pins were
taken off before the tree and hung on the nearest register leaf after it,
60.4 um and 44.0 um from their leaf buffer for the extrapolation macros and
67.5 um and 84.0 um for ``u_fit_mem6`` and ``u_fit_mem7``, because the
macros' clock pins lie at the south end of the row. After the constraints
were read again against the tree, with ``scan_en`` left free for hold
repair, the timing summaries read:

.. code-block:: text

   before repair      slow setup  -55.2 ps  TNS     -83.0 ps
                      fast hold  -139.3 ps  TNS -122409.9 ps  (7,527 endpoints)
   after repair       slow setup  +13.7 ps  TNS       0.0 ps
                      slow hold   -18.3 ps  TNS    -371.3 ps
                      fast hold   -50.6 ps  TNS   -6639.5 ps
   [INFO RSZ-0032] Inserted 15184 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   after global route slow setup   -5.4 ps  TNS      -6.4 ps
                      fast hold   -75.5 ps  TNS   -7626.9 ps

Global routing finished with no overflow: 8.46% of the resources used (M2
18.6%, M3 15.7%, M4 8.8%, M5 to M7 under 6%), 540,688 um of wire on 83,008
nets. Pin access took 658 s.

Diagnosis: the hold misses come from clock skew, not from the data paths.
Registers behind the 162 clock gates arrive up to 71 ps before the ungated
ones at the slow corner, and the SRAMs hung on far leaves arrive late, so
nearly every scan link between neighbouring flops and many SRAM inputs miss
hold. The worst remaining miss is ``u_fit_mem7/ce_in`` (-94 ps), where the
repair found no room. The cure is in the tree (gate compensation and SRAM
hook-up by arrival), which is being studied at the clock-tree stage before
the next pass. This pass goes on to routing and GDS as it is, so that the
full sign-off run can be made on a routed layout.

Detailed routing of this pass was stopped 30% into its first iteration
(3,359 violations open at that point, which is normal so early), because
the clock-tree change of run r06 removed the hold misses at the clock-tree
stage and a second pass would reach sign-off with fewer buffers.

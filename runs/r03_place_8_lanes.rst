===================================
Run r03: placement at 8 lanes
===================================

Commit 55219b9 (``FIT_LANES`` 8, outline of 289.17 um square from
``flow/outline.mk``) was taken through ``make place``: synthesis, floorplan
with scan replacement, taps and grid, global placement with chain
stitching, resizing and detailed placement, at 4 threads.

The reports read:

.. code-block:: text

   3_global_place.rpt    worst slack max 25.20
   3_resizer.rpt         wns max -36.91    tns max -1625.01
   3_detailed_place.rpt  wns max -51.22    tns max -3307.78
                         clk period_min = 1090.72 fmax = 916.82

The worst setup slack of -51.22 ps lay just inside the plan's gate of
-52 ps. Every one of the 121 failing endpoints was an output-word register
of ``duplicate_filter`` or the ``trk_out_tvalid`` port. The worst path ran
from the reset synchronizer through six buffers of the reset tree (about
330 ps) into ``track_output``'s ready, which was ANDed with the reset, and
on through the duplicate filter's output select (fanout 15). The reset tree
feeds about 12,000 registers, so any logic use of it is long.

The fix (commit f4f8fb1) gives each unit a registered copy of the reset, so
that the tree starts at a register inside the unit, and drops the reset
from ``track_output``'s internal ready. The port gates keep the synchronizer
output. The same commit connects ``scan_en`` to ``track_output``'s clock
gates, which lint had flagged as unconnected. The bench passed and the
workload trace matched before the next run.

The floorplan check (``scripts/check_floorplan.tcl``) on this database gave
a starting utilization of 55.64% (9,846 um2 of cells after scan
replacement) and 16 core chains of 757 or 758 flops with a pclk chain of 91.
It failed, as it must, on copies damaged in macro orientation, pin side and
one chain link.

=====================================
Run r02: placement trial at 16 lanes
=====================================

The 16-lane netlist of run r01 was taken through floorplan and global
placement on the first outline (282.3 x 278.1 um core, 62% starting
utilization at that cell count) to find the long paths before the lane
count was fixed. The run was stopped after global placement, once 8 lanes
had been chosen.

The global placement report (``3_global_place.rpt``) read:

.. code-block:: text

   worst slack max 79.62
   clk period_min = 959.88 fmax = 1041.79
   [INFO GPL-1002] Placed Cell Area            12914.2327

Setup was met with ideal clocks at the slow corner with 5% derates. The
worst hold paths end on fit macro write-data pins (-12.06 ps at the fast
corner against the macro's 50 ps hold time), which the hold repair after
clock tree synthesis must mend on the register side. No RTL change followed
from this run.

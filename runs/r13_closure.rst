=====================================
Run r13: closure pass from a clean build
=====================================

Run r13 rebuilt the block from an empty build folder with ``make`` at the
pinned thread counts: synthesis, floorplan and placement at commit d41565a,
the clock tree and global route at commit a739078, and the later stages at
the commits named below. The stages that a later commit left unchanged kept
their content digests, so ``make signoff`` at the newest commit reuses them.
It carries every fix of the r10 misses that could be judged before routing.

1. Fixes
========

============================================ =================================
r10 miss                                     Fix in r13
============================================ =================================
``scan_in[9]``, ``scan_in[16]`` without a    the stitch gives every scan input
port buffer (hold -24.1 ps at SS)            and ``scan_en`` a buffer; the
                                             floorplan check fails on a port
                                             without one
fit SRAM write enables, hold -24.3 ps at FF  SRAM clocks led 50 ps (was 20)
                                             ahead of their launching
                                             registers
reset synchronizer 90.8 ps from the mean     port registers beyond 30 ps fed
                                             by buffer pairs (845aa6a)
two flops on a trunk net, 180 ps clock slew  registers on trunk nets moved to
                                             the nearest leaf of their branch;
                                             the clock report fails on any
two pins over capacitance                    repair with 20% capacitance and
                                             10% slew margins, also at global
                                             route
12,373 hold buffers                          scan chains stitched branch by
                                             branch (cbdc57f)
M2 violations in detailed routing            global-route capacity of M2 and
                                             M3 reduced by 50% and 35%, stock
                                             25% (2fc6a42)
============================================ =================================

2. Clock tree and global route
==============================

The table gives each stage's own timing summary, at the slow corner for
setup and the fast corner for hold.

=============================== ========== ========= ============ =======
Stage                           Setup (ps) Hold (ps) Hold buffers Minutes
=============================== ========== ========= ============ =======
clock tree, before repair       -21.2      -72.0     --           --
clock tree, after repair        +39.9      +2.4      4,468        7.7
global route, before repair     +18.1      -12.1     --           --
global route, after hold repair +18.1      +4.7      640          17.5
=============================== ========== ========= ============ =======

The repair after the tree moved 5 registers off trunk nets and fed 4 port
registers by buffer pairs, the reset synchronizer's two stages (72.5 ps
from the mean before) and two of the duplicate filter's output registers
(42.6 ps). On the tree's database the clock report read a port-register
offset of 29.0 ps at SS and 19.3 ps at FF against 52.0 ps, a skew of 148 ps
(SS) and 108 ps (FF), and no clock pin on a trunk net. A first trial of the
trunk search counted the tree builder's dummy loads as tree buffers and
flagged 1,654 registers on leaves; such cells now count only when they
drive a pin.

Global route had no overflow and used 9.53% of the derated capacity, 24.4%
on M2. A hold margin of 15 ps at global route put 4,981 endpoints under
repair at one endpoint and two buffers an iteration, and was stopped after
1,065 buffers and 12 minutes. The margin went back to 5 ps (640 buffers).

3. Hold buffers and skew by class
=================================

``make hold-classes`` traced each of the 4,468 hold buffers of the tree to
the endpoints that it mends, at the fast corner.

==================================== ======= ====== =========
Class                                Buffers Share  Endpoints
==================================== ======= ====== =========
functional, across clock branches    2,055   46.0%  1,071
from an input port                   1,776   39.7%  365
SRAM input                           339     7.6%   202
scan link, within one branch         260     5.8%   211
scan link, across branches           37      0.8%   25
functional, within one branch        1       0.0%   1
==================================== ======= ====== =========

Against run r11 (5,278 buffers at the r09 placement), the SRAM inputs took
fewer buffers with the larger clock lead. The 163 branches of ``clk`` have
mean arrivals spread over 62.4 ps at SS and 30.4 ps at FF. The branch pairs
with the most buffers are the register file's gated branch into the free
tree (468), the hit search's head branch into the fit's hold branch (446)
and an intake entry branch into the free tree (439). The input class comes
from the port budgets, which count a minimum input delay of 0 from the
registers' mean arrival, so that every input register clocked after the
mean needs a buffer. The specification's size section now derives the
budget from these classes.

4. Detailed route
=================

Detailed routing took 7,599 s (127 min) at 8 threads, with a peak of
30.2 GB, against 7,568 s and 31 GB in run r10. The lower global-route
capacity of M2 and M3 left the first iteration almost where it was.

========================= ============= ============= =======================
Iteration                 r10           r13           r13 minutes
========================= ============= ============= =======================
0                         16,097        15,253        42.4
1                         1,501         1,465         about 50
2                         677           641           --
3                         10            29            --
last                      0             0             --
========================= ============= ============= =======================

Of the 15,253 violations after the first iteration, 10,384 were on M2
(end-of-line keep-out 4,218, re-checks 4,038, shorts 1,191), at the cells'
pins, and M2 carried 108,914 um of the 428,553 um of wire. The capacity
change moved global-route demand off M2 (24.4% of the derated capacity)
but not the pin-access violations, which come from the cells' M1 and M2
pin shapes in dense rows. A pin-access fix was not tried.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15253.
   [INFO DRT-0199]   Number of violations = 1465.
   [INFO DRT-0199]   Number of violations = 641.
   [INFO DRT-0199]   Number of violations = 29.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   Took 7599 seconds: detailed_route ...

5. Global route against extraction
==================================

The ECO stage extracted the routed database and read the twenty endpoints
that the repair at global route had picked: the ten worst for hold at the
fast corner and the ten worst for setup at the slow corner. The table
gives slack in ps at global route and extracted
(``5_1_correlation.txt`` and ``5_4_correlation.txt`` in the build's
reports).

======================================================== ============= ============= =============== ===============
Endpoint                                                 setup SS      hold SS       setup FF        hold FF
                                                         grt / ext     grt / ext     grt / ext       grt / ext
======================================================== ============= ============= =============== ===============
u_track_input/u_intake/edge_data[129]/D                  366.0 / 369.7 46.8 / 57.2   473.5 / 472.8   4.7 / 14.4
u_track_input/u_intake/edge_data[136]/D                  365.6 / 369.6 47.1 / 57.3   473.3 / 472.7   4.9 / 14.6
u_hit_search/head_local[1]/D                             800.1 / 801.8 48.1 / 55.4   908.2 / 905.6   5.0 / 12.8
u_duplicate_filter/current_word[21]/D                    788.1 / 791.9 54.8 / 61.1   904.7 / 902.4   5.0 / 13.0
u_track_input/u_intake/edge_data[97]/D                   367.0 / 371.3 46.4 / 56.0   473.7 / 473.6   5.0 / 14.1
u_duplicate_filter/g_entry[3].word_q[32]/D               814.2 / 825.9 25.1 / 20.2   904.3 / 911.4   5.0 / 2.5
u_fit/constant_word[3][9]/SI                             865.8 / 872.0 26.4 / 27.0   934.5 / 937.2   5.0 / 5.9
u_hit_search/out_coord[40]/D                             791.1 / 790.4 53.8 / 63.8   905.0 / 900.2   5.0 / 15.8
u_fit/hold_residual[38]/D                                768.0 / 761.0 68.6 / 85.0   900.4 / 891.2   5.0 / 20.7
u_track_input/u_intake/edge_data[146]/D                  356.2 / 357.5 52.9 / 65.4   471.1 / 470.0   5.0 / 15.3
u_hit_search/u_loader/g_buffer[3].g_entry[0] gate ENA    18.1 / 78.2   207.0 / 190.8 465.9 / 482.9   108.9 / 101.2
u_hit_search/u_loader/g_buffer[3].g_entry[1] gate ENA    34.8 / 90.3   227.8 / 203.3 461.9 / 475.8   116.8 / 104.9
u_hit_input/u_intake/u_edge_gate ENA                     49.2 / 108.9  274.0 / 232.4 246.3 / 276.9   140.0 / 119.9
u_hit_search/u_loader/g_count[3].g_slot[19] gate ENA     54.6 / 115.2  289.0 / 264.0 480.1 / 493.2   158.2 / 144.8
u_hit_search/u_loader/g_count[2].g_slot[22] gate ENA     58.3 / 116.6  278.2 / 261.7 486.6 / 500.5   150.1 / 141.0
u_hit_search/u_loader/g_buffer[2].g_entry[0] gate ENA    58.6 / 118.0  162.9 / 142.4 484.7 / 504.1   85.8 / 75.5
u_hit_search/u_loader/g_count[3].g_slot[0] gate ENA      73.6 / 133.3  289.7 / 271.3 490.6 / 503.2   147.2 / 138.1
u_hit_search/u_loader/g_count[1].g_slot[3] gate ENA      74.7 / 131.5  321.2 / 296.1 495.5 / 506.5   167.7 / 153.4
u_hit_search/u_loader/g_count[3].g_slot[15] gate ENA     74.8 / 134.3  250.1 / 228.6 492.6 / 505.5   131.8 / 124.0
u_hit_search/u_loader/g_count[3].g_slot[25] gate ENA     75.8 / 136.1  248.5 / 226.4 492.7 / 505.5   131.0 / 123.1
======================================================== ============= ============= =============== ===============

On the hold endpoints that global route had repaired to its margin, the
extracted hold came out 1 to 16 ps better at the fast corner, with one
endpoint 2.5 ps worse. The clock-gate enables, whose setup binds, gained 55
to 60 ps of setup and lost 8 to 42 ps of hold. The block's worst hold,
however, moved from +4.7 ps to -29.1 ps at the fast corner and to -30.3 ps
at the slow one, on endpoints that global route had not placed among its
worst (the first being the scan input of ``u_fit/chip_enable[2]``), so the
hold error is not a uniform offset that a larger margin would cover.

6. Repair on the routed database
================================

The ECO stage as committed at a739078 read the routed database, extracted
it and found the hold misses below. It repaired them with 243 buffers
(``repair_timing -hold``, margin 5 ps; its ``RSZ-0032`` line reads 30,
the last pass only, as run r14 found), locked every unchanged cell while
the 243 new or changed cells were legalized (largest move 2.4 um), and
removed the wires of the 484 nets on changed pins only. The router then
took every net's guide again, as in run r10, on top of the kept wires:

.. code-block:: text

   ECO: 243 instances new, moved or resized; 484 nets to route again
       Completing 10% with 0 violations.
       Completing 20% with 504318 violations.
       Completing 30% with 597640 violations.
       elapsed time = 00:14:32, memory = 31096.96 (MB).

The stage was stopped. Locking the cells, which r10 did not do, changed
nothing, so the cause is the router's handling of a routed database in
this OpenROAD (every net gets a guide from the new global route, and the
first iteration routes them all), not the placement. The stage now records
the extracted timing, the correlation endpoints and the worst hold paths,
and passes the routed database to the final stage (commit 81cadf8). The
repair is kept as ``make eco-repair-trial``. The hold misses therefore
stand in this run.

=========================================== ========== ========== =========
Extracted, flow SDC                         Setup (ps) Hold (ps)  Hold TNS
=========================================== ========== ========== =========
slow corner                                 +78.2      -30.3      -53.4
fast corner                                 +269.8     -29.1      -213.8
=========================================== ========== ========== =========

The worst hold endpoints at the fast corner, from the stage's report:

.. code-block:: text

   u_fit/chip_enable[2]$_SDFF_PP0_/SI   325.44  296.33  -29.11 (VIOLATED)
   u_fit/chip_enable[0]$_SDFF_PP0_/D    388.61  365.01  -23.61 (VIOLATED)
   u_fit/u_fit_mem0/u_macro/we_in       375.36  356.45  -18.92 (VIOLATED)
   u_fit/u_fit_mem1/u_macro/we_in       370.87  355.07  -15.80 (VIOLATED)
   u_extrapolator/write_data[37]$_DFFE_PP_/D  390.01  378.20  -11.81 (VIOLATED)
   u_fit/track_base[0]$_DFF_P_/D        363.35  352.42  -10.94 (VIOLATED)

The fit SRAM write enables improved from -24.3 ps (r10) to -18.9 ps with
the larger SRAM clock lead. The SRAMs' clocks come through a buffer pair
over a wire of up to 233 um, whose delay the placement and global-route
estimates place differently from extraction, so the SRAM class and the
fit's enable registers around it move most between global route and
extraction.

The ECO stage of 81cadf8 wrote the routed database after extracting it,
and extraction drops the router's patches. On that first final database
the sign-off run found 34,355 minimum-area markers on M2, 1,567 on M3 and
1,022 on M4, 3,309 corner-spacing markers on M2 to M5, and 20 M2 shapes of
the database missing from the GDS (LVS ``gds/wires``); that run was
stopped. Commit 2fa548d writes the database before extracting, and the
final stage and the sign-off run were repeated on it (section 7).

A second trial of the repair (``make eco-repair-trial``) read the ECO
stage's extraction from its file, so that the patches stayed, and took
the same 243 buffers and 484 nets. Its router had reached 10% of the first
iteration with no violation after 12 minutes, no further than the first
trial at that point, when it was stopped to give its memory to the
sign-off run (42 of 47 GB in use). It settled nothing.

7. Sign-off
===========

The sign-off command ran on the second final database with ``-j 8
--record`` in 49 minutes and ended ``SIGNOFF OPEN muskrat_tf (not signed
off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt,
levels, faults, record``. The record check wrote the run's figures to
``runs/signoff.csv``. The open item is the hold miss of section 6.

.. code-block:: text

   fail hold/func/SS: -0.03032 ns, u_core_reset_sync/stage[2]$_DFF_P_/QN to u_fit/chip_enable[2]$_SDFF_PP0_/SI; 3 of 25218 endpoints miss, by 0.04701 ns in all
   fail hold/func/TT: -0.030349 ns, same path; 5 of 25218 endpoints miss, by 0.04313 ns in all
   fail hold/func/FF: -0.029107 ns, same path; 42 of 25218 endpoints miss, by 0.2051 ns in all

The shift mode gives the same hold items. The table gives the main
figures against run r10.

=================================== ====================== ======================
Figure                              r10                    r13
=================================== ====================== ======================
setup slack, func, SS / TT / FF     +55.4 / +167.9 /       +78.2 / +214.4 /
                                    +209.9 ps              +271.7 ps
setup slack, shift, SS              +696.2 ps              +701.3 ps
hold slack, SS / TT / FF            -24.1 / -13.4 /        -30.3 / -30.3 /
                                    -24.3 ps               -29.1 ps
hold endpoints missing, SS/TT/FF    33 / 61 / 290          3 / 5 / 42
clock latency and skew, SS          429 ps, 170 ps         430 ps, 165 ps
port-register offset, SS            90.8 ps (fail)         44.5 ps (pass)
clock slew, worst                   180 ps (fail)          46.3 ps (pass)
electrical                          fail                   pass
router violations, DRC, LVS         0, pass, pass          0, pass, pass
power on the workload               90.5 mW                90.5 mW
static IR drop                      0.62%                  0.65% (4.53 mV)
utilization after routing           58.27%                 57.45%
standard-cell area                  11,737 um2             11,049 um2
wire length                         423,072 um             426,541 um
=================================== ====================== ======================

The project's own checks ran on the same final database, as
``make signoff-base`` runs them: the clock report (port offset 44.5 ps at
SS, 17.7 ps at FF, no clock pin on a trunk net; it fails with one register
moved onto a trunk net), the SLVT share (21.89% of 72,504 cells; fails at a
10% limit), the scan shift through all 17 chains on the full netlist and on
the reduced one (each fails with chain 7 cut), the four-state run and the
floorplan and scan check (each fails on its damaged copies). The hand-off
views were built from the final database in 6 minutes and read back
(``VIEWS CHECK PASS``), and each of four damaged copies failed the check.

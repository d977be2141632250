=================================================
Run r10: first pass to GDS and whole sign-off run
=================================================

Commit fac8b8c was built with ``make final`` from synthesis, at the thread
counts that the Makefile pins (4 up to placement, 8 after). Its flow is that
of run r09 with hold repair added after global route. Detailed routing ended
with no violation. The ECO stage that followed was stopped (section 3), and
the final stage (fill, extraction, netlist, GDS) was run by hand, with the
ORFS targets ``do-finish`` and ``do-gds``, on the routed database in a
scratch build. The sign-off command then ran in full on that GDS, in both
modes, with ``--record``.

1. Stages
=========

The table gives each stage's own timing summary, at the slow corner for
setup and the fast corner for hold, with placement parasitics up to the
tree, global-route parasitics at global route, and extracted parasitics
after routing.

=============================== ========== ========= ============ =======
Stage                           Setup (ps) Hold (ps) Hold buffers Minutes
=============================== ========== ========= ============ =======
clock tree, before repair       -68.9      -113.2    --           --
clock tree, after repair        +1.0       +1.0      12,373       10.8
global route, before repair     +10.2      -9.3      --           --
global route, after hold repair +10.2      +4.5      874          26.2
detailed route, extracted       +55.4      -24.3     --           126.1
=============================== ========== ========= ============ =======

Global route had no overflow (8.67% of the derated capacity used). The
detailed router's violation count fell over five iterations, at a peak of
31 GB.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16097.
   [INFO DRT-0199]   Number of violations = 1501.
   [INFO DRT-0199]   Number of violations = 677.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   Took 7568 seconds: detailed_route ...

Of the 16,097 violations after the first iteration, 11,000 were on M2
(end-of-line keep-out 4,704, shorts 1,541, re-checks 3,637), at the cells'
pins, while M4 to M7 carried under 9% of their capacity. Commit 2fc6a42
lowers the global-route capacity of M2 and M3 for the next pass.

The extracted slack moved from the global-route estimate by +45 ps for
setup and by -29 ps (fast) and -45 ps (slow) for hold, so the hold margin
of 5 ps at global route did not carry through routing.

2. Sign-off
===========

The whole run took 59 minutes at ``-j 8`` and ended
``SIGNOFF FAIL muskrat_tf (not signed off): 24 passed; failed: slack,
clocks, electrical; open: goals``. Its figures are in
``runs/signoff.csv``.

The checks that failed, with their worst items, are listed below. Each
now stands in ``signoff/pending``.

.. code-block:: text

   fail hold/func/SS: -0.024128 ns, scan_in[9] to u_fit/g_lane[3].u_lane/partial_carry[13]$_DFF_P_/SI; 33 of 25218 endpoints miss
   fail hold/func/TT: -0.013413 ns, scan_in[9] to ...partial_carry[13]$_DFF_P_/SI; 61 of 25218 endpoints miss
   fail hold/func/FF: -0.02428 ns, u_fit/write_enable$_SDFF_PP0_/QN to u_fit/u_fit_mem0/u_macro/we_in; 290 of 25218 endpoints miss
   fail port_skew/func/SS/clk: 0.090811 ns (at most 0.051975), u_core_reset_sync/stage[2]$_DFF_P_/CLK
   fail slew/func/TT: 180.02 ps (at most 60), u_extrapolator/write_data[24]$_DFFE_PP_/CLK; 2 of 12221 pins over
   fail capacitance/func/FF: 2 pins over; worst u_hit_input/u_intake/_0709_/Y 25.22 fF (at most 23.04)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[16], scan_in[9]

The shift mode gives the same hold items. The table gives the main
figures of the run.

=================================== ==================================
Figure                              Value
=================================== ==================================
setup slack, func, SS / TT / FF     +55.4 / +167.9 / +209.9 ps
setup slack, shift, SS              +696.2 ps
hold slack, both modes, SS / TT/ FF -24.1 / -13.4 / -24.3 ps
clock latency and skew, SS          429 ps mean, 170 ps skew
port-register offset, SS            90.8 ps (bound 52.0 ps)
router violations, DRC, LVS         0, pass (0 markers), pass
DRC markers in stock-only rules     58,675 in 17 rules, not judged
antenna                             not applicable (no rules in ASAP7)
power on the workload               90.5 mW (macros 74.0 mW)
static IR drop                      0.62% (4.35 mV)
utilization after routing           58.27%
standard-cell area                  11,737 um2
wire length                         423,072 um
=================================== ==================================

The DRC deck ran on 180 of the die's 900 windows of 10 um, as the command
does for a die of this size. Power and IR drop rest on the SRAMs' stated
power (3 mW and 1.5 mW a macro), and SRAM paths on their typical-only
timing views, so both are estimates.

The hold misses at SS and TT are on scan inputs, which reach their first
scan flop with no buffer (the ports were buffered before the chains were
stitched). Those at FF are on the fit SRAMs' write enables and other SRAM
inputs, whose 50 ps hold requirement was met on estimated wires and missed
by up to 24 ps once extracted. The port-register offset is the reset
synchronizer in the macro channels at the bottom edge, which commit 845aa6a
moves at the tree. The slow clock pins are two flops tied to a trunk net of
the tree behind a long-wire buffer rather than to a leaf.

3. ECO stage
============

The ECO stage read the routed database, extracted it, found 1,240 hold
endpoints under the 5 ps margin and inserted 127 buffers. Legalisation
then moved 2,000 cells, and the wires of the 1,595 nets on changed cells
were removed. The router assigned tracks to every net's guide again, as in
a full route, and counted 648,140 violations at 40% of its first
iteration, after 20 minutes. The stage was stopped. It now removes every
signal wire and routes all nets from the guides (commit ea49b18), at the
cost of a full detailed route.

4. Own checks on the final database
===================================

The project's own scripts were run on the final database of this run (the
scan shift, SLVT share and clock report) or on the RTL (the four-state
run). Each failing copy failed as it must.

================================ ===================================== =======
Script                           Result                                Verdict
================================ ===================================== =======
scan shift, 17 chains            12,221 scan flops shifted in order    pass
scan shift, chain 7 cut          1 of 17 chains fails                  fail
four-state reset run             no control output unknown             pass
four-state run, a reset removed  unknown outputs found                 fail
SLVT share                       19.54% of 81,205 cells (limit 35%)    pass
clock report, clk slow           mean 429.3 ps, skew 169.9 ps,         fail
                                 port offset 90.8 ps (bound 52.0)
clock report, clk fast           mean 266.7 ps, skew 130.5 ps,         fail
                                 port offset 69.9 ps (bound 52.0)
clock report, pclk               offset 2.7 ps slow, 2.6 ps fast       pass
================================ ===================================== =======

5. Not run
==========

The hand-off views (``make views``) were not built from this database, and
neither the clock-skew script's nor the sign-off command's figures of the
routed database include the ECO's repair, which did not finish.

===========================================
Run r01: first synthesis and the lane count
===========================================

The full RTL at commit bc2ee3d was synthesized by ``make synth`` (ORFS,
hierarchy kept, ASAP7 slow corner, LVT and SLVT), once with ``FIT_LANES`` at
16 and once at 8 in a scratch copy. Logic cells are counted from the
synthesized netlist without buffers and ties.

The two results are compared below.

=========== ========== ============= ======= ============== =================
FIT_LANES   All cells  Buffers, ties Flops   Logic cells    Cell area (um2)
=========== ========== ============= ======= ============== =================
16          81,602     5,168         13,527  76,434         11,287
8           66,120     4,519         12,292  61,601         9,260
=========== ========== ============= ======= ============== =================

Eight lanes are the nearer to the planned 52,000, so ``FIT_LANES`` was set to
8 at commit 7bbc808, which halves the rate to one track per 34 cycles. The
locked goal of 17 cycles a track assumes 16 lanes and is listed as pending.
Neither count is near the plan. The units over their plan are
``extrapolator`` (10,155 against 4,000) and ``hit_search`` (13,906 with
``hit_input`` against 6,000), both dominated by record and count registers.

The cell area after scan replacement, estimated from the LEF sizes with
every ``DFFHQN`` swapped for its ``SDFH`` twin, is 10,155.8 um2 at 8 lanes.
With 36,678.7 um2 of macros this gives a core of 83,633 um2 at 56%, which is
289.17 um square on the site and row grid (``flow/outline.mk``).

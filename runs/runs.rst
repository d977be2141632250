===========
Run table
===========

Every run that decided something is listed below, with the stage it
reached and its figures. Slack is at the slow corner for setup and the fast
corner for hold, from the flow's own report of that stage (ideal clocks
before the clock tree). Area is the flow's design area, cells and macros
together. A dash marks a figure that the stage does not give.

===== ======= ============== ========= ========== ========= ======== ===== ==========
Run   Commit  Stage reached  WNS (ps)  TNS (ps)   Hold (ps) Overflow DRC   Area (um2)
===== ======= ============== ========= ========== ========= ======== ===== ==========
r01   bc2ee3d synthesis      --        --         --        --       --    47,578
r02   bc2ee3d global place   +79.62    0          -12.06    --       --    --
r03   55219b9 detailed place -51.22    -3,307.78  --        --       --    --
r04   f4f8fb1 detailed place +40.56    0          -12.74    --       --    46,935
r05   35498f9 global route   -5.4      -6.4       -75.5     0        --    --
===== ======= ============== ========= ========== ========= ======== ===== ==========

Runs r01 and r02 are at 16 fit lanes, r03 and r04 at 8. The hold misses
are the fit macros' 50 ps hold requirement on their write-data pins with
ideal clocks, which repair after the clock tree must mend.

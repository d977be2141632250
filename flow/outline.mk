# ==============================================================================
# outline.mk: die and core outline of muskrat_tf
# ==============================================================================

# Core area = (cell area + macro area) / 0.56. The core was sized from
# 10,155.8 um2 of cells, estimated from the LEF sizes of the synthesized
# 8-lane netlist with every DFFHQN counted as its SDFH scan twin, and
# 36,678.7 um2 of macros. The placed database at RTL freeze holds 9,863 um2
# of cells (the floorplan check's figure), a starting utilization of
# 55.66%. The square side of 289.17 um is 5,355 sites of 0.054 um and 1,071
# rows of 0.27 um, inside a 1.08 um margin, on a die of 291.33 um.
export CORE_AREA = 1.08 1.08 290.25 290.25
export DIE_AREA  = 0 0 291.33 291.33

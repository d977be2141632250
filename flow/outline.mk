# ==============================================================================
# outline.mk: die and core outline of muskrat_tf
# ==============================================================================

# Core area = (cell area after scan replacement + macro area) / 0.56, with
# 10,155.8 um2 of cells at FIT_LANES = 8 and 36,678.7 um2 of macros. The
# square side of 289.17 um is 5,355 sites of 0.054 um and 1,071 rows of
# 0.27 um, inside a 1.08 um margin.
export CORE_AREA = 1.08 1.08 290.25 290.25
export DIE_AREA  = 0 0 291.33 291.33

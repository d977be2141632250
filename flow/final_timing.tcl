# ==============================================================================
# final_timing.tcl: extracted slack at each corner
# ==============================================================================

# The final report reads the extracted parasitics once, which leaves the fast
# corner a few ps off, so they are read again for each corner.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source [file join [file dirname [info script]] timing_summary.tcl]

# ==============================================================================
# eco.tcl: extracted timing of the routed database
# ==============================================================================

# First session of the ECO stage: the routed database is extracted, and its
# timing, the correlation endpoints and the worst hold paths are recorded.
# The SPEF written here is what flow/eco_repair.tcl repairs against, in a
# session of its own: extraction drops the router's patches from the
# database in memory, and a route on such a database met 597,640 violations
# at 30% of its first iteration (run r13, first repair trial).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Extracted parasitics, read once for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

puts "ECO: timing of the routed database"
source [file join [file dirname [info script]] timing_summary.tcl]
puts "ECO: capacitance violations [sta::max_capacitance_violation_count],\
 slew violations [sta::max_slew_violation_count]"

# The endpoints that global route reported, now extracted
source [file join [file dirname [info script]] correlation.tcl]
correlation_write $::env(REPORTS_DIR)/5_4_correlation.txt "extracted" \
  [correlation_read $::env(REPORTS_DIR)/5_1_correlation.txt]

# Worst hold endpoints at each corner, for the run record
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -scenes [sta::find_scene $corner] -group_path_count 20 \
    -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/5_4_hold_$corner.rpt
}

puts "ECO complete"

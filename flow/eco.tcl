# ==============================================================================
# eco.tcl: extracted timing of the routed database
# ==============================================================================

# The routed database is passed on unchanged. A repair on it, with only the
# changed nets' wires removed, made the router of this OpenROAD take every
# guide again: 648,140 violations at 40% of the first iteration in run r10,
# and 597,640 at 30% in run r13 with unchanged cells locked and 484 nets
# rewired. Timing is therefore closed before detailed routing, and this stage
# records what routing left. flow/eco_repair.tcl keeps the repair as a trial
# (make eco-repair-trial).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Written before extraction, which drops the router's patches: the database
# written after it in run r13 lost them, and sign-off found 37,000 minimum-
# area and 3,300 corner-spacing markers and 20 M2 shapes missing from the GDS.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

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

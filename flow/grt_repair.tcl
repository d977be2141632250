# ==============================================================================
# grt_repair.tcl: hold repair on global-route parasitics
# ==============================================================================

# Sourced after global routing. Run r09 met hold at both corners on placement
# parasitics after the tree, and read -9.3 ps at the fast corner here, on
# about fifty endpoints. Capacitance, slew and hold are repaired: setup stood
# at +10.2 ps, and the full incremental repair spent over ten minutes on the
# scan enable. The hold margin is set and explained in flow/backend.mk.
source [file join [file dirname [info script]] timing_summary.tcl]

global_route -start_incremental
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN) -verbose
source [file join [file dirname [info script]] hold_cells.tcl]
hold_repair -setup_margin 0 -hold_margin $::env(GRT_HOLD_SLACK_MARGIN) \
  -max_buffer_percent 5 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_repair.rpt

estimate_parasitics -global_routing
source [file join [file dirname [info script]] timing_summary.tcl]

# Endpoints for the correlation with extracted slack (ECO stage)
source [file join [file dirname [info script]] correlation.tcl]
correlation_write $::env(REPORTS_DIR)/5_1_correlation.txt "global route" [correlation_pick]

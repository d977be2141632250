# ==============================================================================
# eco_held_edit.tcl: hold repair before a held-wire route
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_HELD_START) 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count 8

set summary [file join [file dirname [info script]] timing_summary.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]
set stem $::env(ECO_HELD_STEM)

# Extraction of the start, from its own session
read_extraction $::env(RESULTS_DIR)/$::env(ECO_HELD_SPEF)
puts "ECO held: timing of the start"
source $summary

# Repair
set start [clock seconds]
set instances_before [instance_state]
set nets_before      [net_state]

remove_fillers
global_route -start_incremental

hold_repair -setup_margin 0 -hold_margin $::env(ECO_HELD_MARGIN) \
  -max_buffer_percent $::env(ECO_HELD_BUFFER_PERCENT) -verbose

lassign [changed_cells $instances_before] changed added
puts "ECO held: $added cells added, [expr {[dict size $changed] - $added}] moved or resized by the repair"
puts "ECO held: estimated timing after the repair"
source $summary

# Legalize and rewire
eco_legalize $changed
global_connect
set rewired [eco_rewire $nets_before $changed]
puts "ECO held: wires of $rewired nets removed"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt

orfs_write_db $::env(RESULTS_DIR)/${stem}_edit.odb
puts [format "ECO held: edit took %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]
puts "ECO held edit complete"

# ==============================================================================
# eco_repair.tcl: trial of an incremental repair of the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block   [ord::get_db_block]
set summary [file join [file dirname [info script]] timing_summary.tcl]

# Extracted parasitics, read once for each corner: read once, the fast
# corner was a few ps off in earlier runs.
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc worst_slack {side} {
  set worst 0.0
  foreach corner $::env(CORNERS) {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] $side])}]
  }
  return $worst
}



# The ECO stage's extraction is read from its file, because extracting in
# this session would drop the router's patches before the route.
define_process_corner -ext_model_index 0 X
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
puts "ECO: timing of the routed database"
source $summary

# The endpoints that global route reported, now extracted
source [file join [file dirname [info script]] correlation.tcl]
correlation_write $::env(REPORTS_DIR)/5_4_eco_repair_correlation.txt "extracted" \
  [correlation_read $::env(REPORTS_DIR)/5_1_correlation.txt]

# A routed database that meets setup and hold at both corners, with no
# capacitance or slew violation, is passed on unchanged.
set electrical [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]}]
if {[worst_slack max] >= 0.0 && [worst_slack min] >= 0.0 && $electrical == 0} {
  puts "ECO: nothing to repair"
  puts "ECO complete"
  exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] eco_route.tcl]

set instances_before [instance_state]
set nets_before      [net_state]

remove_fillers
global_route -start_incremental

if {$electrical} {
  repair_design -verbose
}
if {[worst_slack max] < 0.0} {
  repair_timing -setup -setup_margin 0 -max_buffer_percent 2 -verbose
}
if {[worst_slack min] < 0.0} {
  repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_buffer_percent 2 -verbose
}

# Unchanged cells are locked while the new and resized ones are legalized,
# so that their wires stay valid. A placer free to move every cell left
# most wires of run r10 stale, and the router then met 648,140 violations.
set changed [dict create]
set locked  {}
dict for {name now} [instance_state] {
  if {[dict exists $instances_before $name] && [dict get $instances_before $name] eq $now} {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    dict set changed $name 1
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires are removed on each net whose pins changed or belong to a new,
# resized or moved cell. Nets that the repair removed have no wire left.
set rewired [eco_rewire $nets_before $changed]
puts "ECO: [dict size $changed] instances new, moved or resized; $rewired nets to route again"

global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

eco_detailed_route $::env(REPORTS_DIR)/5_4_eco_repair_drc.rpt $::env(RESULTS_DIR)/maze_eco_repair.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repair.odb

read_extracted 5_4_eco_repair_after
puts "ECO: timing after repair and routing"
source $summary
puts "ECO: capacitance violations [sta::max_capacitance_violation_count],\
 slew violations [sta::max_slew_violation_count]"
puts "ECO complete"

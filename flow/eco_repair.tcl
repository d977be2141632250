# ==============================================================================
# eco_repair.tcl: incremental repair round on the routed database
# ==============================================================================

# Trial of an incremental repair round (make eco-repair-trial), after the
# ECO stage. The filled routed database is read as the router left it, with
# the extraction of it that flow/eco.tcl wrote (5_4_eco_before.spef), repaired, legalized with unchanged
# cells locked, routed again on the changed nets and their neighbours' nets,
# and written as 5_5_eco_repair.odb, which no later stage reads.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block   [ord::get_db_block]
set summary [file join [file dirname [info script]] timing_summary.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

# Hold margin of the round. The repair estimates the new buffers' nets from
# placement, and their routed wires then add delay on both sides of a path;
# 5 ps is the margin of the tree and global-route repairs, whose extracted
# hold came out within a few ps of sign-off's in run r13 (-30.3 ps both).
set hold_margin $::env(HOLD_SLACK_MARGIN)

proc worst_slack {side} {
  set worst 0.0
  foreach corner $::env(CORNERS) {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] $side])}]
  }
  return $worst
}

define_process_corner -ext_model_index 0 X
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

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

set start [clock seconds]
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
  repair_timing -hold -setup_margin 0 -hold_margin $hold_margin \
    -max_buffer_percent 2 -verbose
}

# Unchanged cells are locked while the new and resized ones are legalized,
# so that their wires stay valid. A placer free to move every cell left
# most wires of run r10 stale, and the router then met 648,140 violations.
set changed [dict create]
dict for {name now} [instance_state] {
  if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne $now} {
    dict set changed $name 1
  }
}
eco_legalize $changed

# Wires are removed on each net whose pins changed or belong to a new,
# resized or moved cell, and on the nets of the cells beside them. Nets
# that the repair removed have no wire left.
set neighbours [eco_neighbour_nets $changed 0.5]
set rewired [eco_rewire $nets_before $changed $neighbours]
puts "ECO: [dict size $changed] instances new, moved or resized; $rewired nets to route again,\
 among them [dict size $neighbours] nets of the cells beside them"

global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

# The router keeps every net that still has its wires through its first
# three iterations (incremental rip-up) and routes the others.
eco_detailed_route $::env(REPORTS_DIR)/5_5_eco_repair_drc.rpt $::env(RESULTS_DIR)/maze_eco_repair.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Written before extraction, which drops the router's patches: a database
# written after it in run r13 lost them, and sign-off found 37,000 minimum-
# area and 3,300 corner-spacing markers and 20 M2 shapes missing from the GDS.
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_repair.odb
puts [format "ECO: repair and route took %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]

# ------------------------------------------------------------------------------
# Timing after the round
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_5_eco_repair.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_5_eco_repair.spef
}
puts "ECO: timing after repair and routing"
source $summary
puts "ECO: capacitance violations [sta::max_capacitance_violation_count],\
 slew violations [sta::max_slew_violation_count]"
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -scenes [sta::find_scene $corner] -group_path_count 20 \
    -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/5_5_hold_$corner.rpt
}
puts "ECO complete"

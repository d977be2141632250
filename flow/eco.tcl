# ==============================================================================
# eco.tcl: timing repair on the routed database, on extracted parasitics
# ==============================================================================

# Reads the routed and filled database, extracts it, repairs setup and hold
# at both corners, and routes the changed nets again. The result replaces
# 5_route.odb, which the final stage reads. Run from the ORFS 'run' target.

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

define_process_corner -ext_model_index 0 X
read_extracted 5_4_eco_before
puts "ECO: timing of the routed database"
source $summary

# A routed database that meets setup and hold at both corners is passed on
# unchanged, because any edit costs another detailed route of the block.
set worst 0.0
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] $side])}]
  }
}
if {$worst >= 0.0} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  puts "ECO: nothing to repair"
  puts "ECO complete"
  exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Every instance's master and place, to find what the repair changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_buffer_percent 5 -verbose
detailed_placement
check_placement -verbose

# Given the routed database with only the changed nets' wires removed, the
# router of run r10 assigned tracks to every guide again, as in a full
# route, and counted 648,140 violations at 40% of its first iteration. Every
# signal wire is therefore removed, and all nets are routed from the guides.
set changed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    incr changed
  }
}
set rewired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "ECO: $changed instances new, moved or resized; wires of $rewired nets removed"

global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

read_extracted 5_4_eco_after
puts "ECO: timing after repair and routing"
source $summary

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO complete"

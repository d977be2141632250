# ==============================================================================
# eco_repair.tcl: incremental repair round on the routed database
# ==============================================================================

# A routed and filled database, ECO_ROUND_START, is read as the router left
# it, with its extraction ECO_ROUND_SPEF, and repaired. The new and resized cells are legalized with every
# other cell locked, and only these nets lose their wires: the nets whose
# pins changed or belong to a changed cell, the signal nets of the cells
# beside them, and the nets that the router's checker marked on the
# database read back (ECO_ROUND_STEM_marker_nets.txt, written by
# flow/eco_check.tcl in a session of its own). The router then routes them
# with every other wire kept, and the result is written as
# ECO_ROUND_STEM.odb, with its extraction ECO_ROUND_STEM.spef.
#
# make eco-repair-trial-route runs the round on the detailed route's
# database, in place of the ECO stage's two rounds that route every signal
# wire again; make eco-repair-trial runs it on the final database at a
# higher margin, to show a round of a few hundred buffers. No later stage
# reads either result: in run r17 the router's first iteration took 49
# minutes at 8 threads and left 7,869 violations.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUND_START) 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block   [ord::get_db_block]
set summary [file join [file dirname [info script]] timing_summary.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] correlation.tcl]

# Hold margin (ps) and buffer limit (percent of the instances) of the
# repair, set by the caller: see the Makefile for each round's reason.
set hold_margin    $::env(ECO_ROUND_HOLD_MARGIN)
set buffer_percent $::env(ECO_ROUND_BUFFER_PERCENT)
set stem           $::env(ECO_ROUND_STEM)

# The round's router runs at 8 threads, the count at which its time is
# judged; its result depends on the count.
set_thread_count 8

# The endpoints that global route reported, on the given parasitics
proc write_correlation {name} {
  correlation_write $::env(REPORTS_DIR)/${name}.txt "extracted" \
    [correlation_read $::env(REPORTS_DIR)/5_1_correlation.txt]
}

# The extraction comes from a session of its own (flow/eco_extract.tcl):
# extracted here, the router's patches would be lost from the database in
# memory before the route.
set spef $::env(RESULTS_DIR)/$::env(ECO_ROUND_SPEF)
read_extraction $spef

puts "ECO: timing of the database read back"
source $summary
write_hold_reports ${stem}_hold_before

# A routed database that meets setup, and hold within the margin, at both
# corners, with no capacitance or slew violation, is passed on unchanged.
set electrical [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]}]
if {[worst_slack max] >= 0.0 && [worst_slack min] * 1e12 >= $hold_margin && $electrical == 0} {
  puts "ECO: nothing to repair"
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_ROUND_START) $::env(RESULTS_DIR)/${stem}.odb
  file copy -force $spef $::env(RESULTS_DIR)/${stem}.spef
  write_hold_reports ${stem}_hold
  write_correlation ${stem}_correlation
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
if {[worst_slack min] * 1e12 < $hold_margin} {
  repair_timing -hold -setup_margin 0 -hold_margin $hold_margin \
    -max_buffer_percent $buffer_percent -verbose
}

lassign [changed_cells $instances_before] changed added
puts "ECO: $added cells added, [expr {[dict size $changed] - $added}] moved or resized by the repair"
puts "ECO: estimated timing after the repair"
source $summary

# Unchanged cells are locked while the new and resized ones are legalized,
# so that their wires stay valid. A placer free to move every cell left
# most wires of run r10 stale, and the router then met 648,140 violations.
eco_legalize $changed
global_connect

# Nets that the checker marked on the database read back. The checker runs
# beside this session and writes its list when it ends; a failed checker
# leaves a flag instead. The checker matched each name against the
# database read back, so a name that is missing now was removed by the
# repair; it is counted and has no wire to remove.
set list $::env(RESULTS_DIR)/${stem}_marker_nets.txt
set waited 0
while {![file exists $list]} {
  if {[file exists $::env(RESULTS_DIR)/${stem}_marker_nets.failed]} {
    error "eco_repair: the checker session failed"
  }
  if {$waited >= 3600} {
    error "eco_repair: no marker list after 60 minutes"
  }
  after 10000
  incr waited 10
}
puts "ECO: waited $waited s for the checker's list"
set markers [dict create]
set gone 0
set stream [open $list]
foreach name [split [read $stream] \n] {
  if {$name eq ""} continue
  if {[$block findNet $name] eq "NULL"} {
    incr gone
    continue
  }
  dict set markers $name 1
}
close $stream
puts "ECO: [dict size $markers] marked nets, $gone of the list removed by the repair"

# Wires are removed on each net whose pins changed or belong to a new,
# resized or moved cell, on the nets of the cells beside them and on the
# marked nets. Nets that the repair removed have no wire left.
set neighbours [eco_neighbour_nets $changed 0.5]
dict for {name flag} $markers {
  dict set neighbours $name 1
}
set rewired [eco_rewire $nets_before $changed $neighbours]
puts "ECO: $rewired nets to route again, among them the nets of the cells beside the\
 changed ones and [dict size $markers] nets with checker markers"

global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

# The router keeps every net that still has its wires through its first
# three iterations (incremental rip-up) and routes the others.
eco_detailed_route $::env(REPORTS_DIR)/${stem}_drc.rpt $::env(RESULTS_DIR)/maze_${stem}.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Written before extraction, which drops the router's patches: a database
# written after it in run r13 lost them, and sign-off found 37,000 minimum-
# area and 3,300 corner-spacing markers and 20 M2 shapes missing from the GDS.
orfs_write_db $::env(RESULTS_DIR)/${stem}.odb
puts [format "ECO: repair and route took %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]

# ------------------------------------------------------------------------------
# Timing after the round
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/${stem}.spef
read_extraction $::env(RESULTS_DIR)/${stem}.spef

puts "ECO: timing after repair and routing"
source $summary
puts "ECO: capacitance violations [sta::max_capacitance_violation_count],\
 slew violations [sta::max_slew_violation_count]"
write_hold_reports ${stem}_hold
write_correlation ${stem}_correlation
puts "ECO complete"

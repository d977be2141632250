# ==============================================================================
# eco.tcl: hold repair on the extracted routed database, and its route
# ==============================================================================

# One round. The routed database, extracted in a session of its own
# (flow/eco_extract.tcl), is timed; hold misses that routing left are
# repaired on those parasitics, the new buffers are legalized with every
# other cell locked, and the block's signal wires are routed again on the
# global-route guides that the database keeps, with every clock wire kept,
# so that the clock arrivals that the repair saw stay as they are. Run r15
# needed two rounds because its first also routed the clock nets again,
# which moved the fit SRAMs' clock arrival by up to 7.6 ps at FF; its
# second, with the clock wires kept, lost at most 5.7 ps of the repair's
# margin. An incremental round that keeps the unchanged signal wires did
# not converge on this OpenROAD (runs r14 and r17); it stays as a trial
# (make eco-repair-trial-route). A routed database that meets setup and
# hold is passed on unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# The router's run time sets the stage's length, so it takes 14 of the 15
# cores; the count is fixed, since the router's result depends on it.
set_thread_count 14

# The database as the router left it; a repair below writes over it
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

set summary [file join [file dirname [info script]] timing_summary.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] correlation.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]

# Hold margin of the repair. With the clock wires kept, the signal wires
# routed again on the same guides took at most 5.7 ps of an 8 ps margin in
# run r15's second round, and up to 8.7 ps at endpoints whose clocks moved
# little in its first, whose route also took the clock nets. The margin is
# 9 ps, so that one round meets hold. In run r18 a 10 ps margin took 1,552
# buffers for 1,840 endpoints (809 for 999 at 8 ps in run r15), and the
# incremental global route then overflowed (GRT-0116).
set hold_margin 9

# ------------------------------------------------------------------------------
# Timing of the routed database as the router left it
# ------------------------------------------------------------------------------

# Read from the extraction session's file: an extraction in this session
# would drop the router's patches from the clock wires that the round keeps
read_extraction $::env(RESULTS_DIR)/5_4_eco_before.spef

puts "ECO: timing of the routed database"
source $summary
write_hold_reports 5_4_hold_before

set electrical [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]}]
if {[worst_slack max] >= 0.0 && [worst_slack min] >= 0.0 && $electrical == 0} {
  puts "ECO: nothing to repair"
  file copy -force $::env(RESULTS_DIR)/5_4_eco_before.spef $::env(RESULTS_DIR)/5_4_eco.spef
  correlation_write $::env(REPORTS_DIR)/5_4_correlation.txt "extracted" \
    [correlation_read $::env(REPORTS_DIR)/5_1_correlation.txt]
  write_hold_reports 5_4_hold
  puts "ECO complete"
  exit
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set start [clock seconds]
set instances_before [instance_state]

remove_fillers
global_route -start_incremental

if {$electrical} {
  repair_design -verbose
}
if {[worst_slack max] < 0.0} {
  repair_timing -setup -setup_margin 0 -max_buffer_percent 2 -verbose
}
if {[worst_slack min] < 0.0} {
  hold_repair -setup_margin 0 -hold_margin $hold_margin \
    -max_buffer_percent 3 -verbose
}

lassign [changed_cells $instances_before] changed added
puts "ECO: $added cells added, [expr {[dict size $changed] - $added}] moved or resized by the repair"
puts "ECO: estimated timing after the repair"
source $summary

eco_legalize $changed
global_connect

# Every signal wire is removed; the clock nets keep theirs, and every net
# keeps its guides
set rewired 0
set kept 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[$net getSigType] eq "CLOCK"} {
    incr kept
    continue
  }
  odb::dbWire_destroy $wire
  incr rewired
}
puts "ECO: wires of $rewired signal nets removed, $kept clock nets kept"

# The new buffers' nets may leave a few global-route cells over capacity;
# the detailed router resolves them, and the congestion report keeps them
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

eco_detailed_route $::env(REPORTS_DIR)/5_4_eco_drc.rpt $::env(RESULTS_DIR)/maze_eco.log
puts [format "ECO: repair and route took %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Written before extraction, for the reason above: a database written after
# it in run r13 lost the patches, and sign-off found 37,000 minimum-area and
# 3,300 corner-spacing markers and 20 M2 shapes missing from the GDS.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# ------------------------------------------------------------------------------
# Timing after the round
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
read_extraction $::env(RESULTS_DIR)/5_4_eco.spef

puts "ECO: timing after repair and routing"
source $summary
puts "ECO: capacitance violations [sta::max_capacitance_violation_count],\
 slew violations [sta::max_slew_violation_count]"

# The endpoints that global route reported, now extracted
correlation_write $::env(REPORTS_DIR)/5_4_correlation.txt "extracted" \
  [correlation_read $::env(REPORTS_DIR)/5_1_correlation.txt]
write_hold_reports 5_4_hold

puts "ECO complete"

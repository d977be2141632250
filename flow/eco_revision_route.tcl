# ==============================================================================
# eco_revision_route.tcl: the ECO revision's fallback route of every signal wire
# ==============================================================================

# Runs only when the round that routes the revision's touched nets alone
# fails (make eco-layout). It reads 6_0_eco_edited.odb, the copy of
# flow/eco_revision.tcl's 6_1_touched_edit.odb that the round does not
# change. Every signal wire but the clock nets' is removed, and the block
# is routed again on the guides that the database keeps, as the revision's stage did up to run r23: a clock wire
# routed again moved the fit SRAMs' arrival by up to 7.6 ps in run r15.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_edited.odb 5_route.sdc
source [file join [file dirname [info script]] eco_route.tcl]

set block [ord::get_db_block]
set rewired 0
set kept 0
foreach net [$block getNets] {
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
puts "ECO revision route: wires of $rewired signal nets removed, $kept clock nets kept"

# The router's run time sets the stage's length, so it takes 12 of the 15
# cores; the count is fixed, since the router's result depends on it.
set_thread_count 12
eco_detailed_route $::env(REPORTS_DIR)/6_0_eco_revision_drc.rpt $::env(RESULTS_DIR)/maze_eco_revision.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "ECO revision route complete"

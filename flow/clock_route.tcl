# ==============================================================================
# clock_route.tcl: detailed route of the clock nets alone, and their extraction
# ==============================================================================

# A trial (make clock-route-trial), in a scratch session on a copy of the
# global-routed database. The hold estimates report of run r22 found that
# global-route estimates put the clock arrivals about 40 ps late, and that
# the difference between launch and capture, not the data delay, moved
# hold slack by up to 10 ps after routing. A flow that routed the clock
# nets first would repair hold on their extraction. Here every other net's
# guides are cleared, so that the router skips it; the clock wires are
# written as steps (flow/wire_steps.tcl) and extracted, and
# make hold-estimates HOLD_ESTIMATES_CLOCK_SPEF=... reads that extraction
# into the global-route estimates. Nothing of this session's database is
# kept but its steps and SPEF.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source [file join [file dirname [info script]] wire_steps.tcl]

# The router's result depends on its thread count, which the Makefile pins
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set start [clock seconds]

# ------------------------------------------------------------------------------
# Clock nets alone
# ------------------------------------------------------------------------------

set clocks {}
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    error "clock_route: [$net getName] is already wired"
  }
  if {[$net getSigType] eq "CLOCK"} {
    if {![llength [$net getGuides]]} {
      error "clock_route: clock net [$net getName] has no guides"
    }
    lappend clocks $net
    continue
  }
  $net clearGuides
  incr cleared
}
if {![llength $clocks]} {
  error "clock_route: no clock net"
}
puts "Clock route: [llength $clocks] clock nets, guides of $cleared other nets cleared"

# The stock route's arguments (flow's detail_route.tcl), without its
# iteration reports
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
detailed_route -output_drc $::env(REPORTS_DIR)/5_1_clock_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_clock.log -verbose 1 {*}$arguments
puts [format "Clock route: detailed_route took %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]

# ------------------------------------------------------------------------------
# Wires and extraction
# ------------------------------------------------------------------------------

set stray 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$net getWire] ne "NULL"} {
    incr stray
  }
}
set unrouted [wire_write $clocks $::env(RESULTS_DIR)/5_1_clock_wires.tcl "Clock route"]
puts "Clock route: [llength $clocks] clock nets written, $unrouted unrouted, $stray other nets given a wire"
if {$unrouted || $stray} {
  error "clock_route: $unrouted clock nets unrouted, $stray other nets given a wire"
}

# Only the clock nets have wires, so the SPEF holds them alone; it is read
# into the global-route estimates by name (scripts/hold_estimates.tcl)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_1_clock.spef
set spef [open $::env(RESULTS_DIR)/5_1_clock.spef]
set nets 0
while {[gets $spef line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    incr nets
  }
}
close $spef
puts "Clock route: $nets nets in the SPEF"
if {$nets != [llength $clocks]} {
  error "clock_route: SPEF holds $nets nets for [llength $clocks] clock nets"
}
puts "Clock route complete"

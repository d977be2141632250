# ==============================================================================
# clock_skew.tcl: clock insertion and skew at the registers
# ==============================================================================

# Usage: make clocks, or through the flow's environment:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk run RUN_SCRIPT=scripts/clock_skew.tcl
#   env DATABASE  database after the tree, placed or routed (required)
#   env SDC       constraints (default constraints/func.sdc)
#   env BREAK     optional damage for the self-test: trunk (one register
#                 moved onto the net above its leaf)
#
# Fails where a port register's clock arrival is further from its clock's
# mean than 5% of the period or 30 ps, whichever is larger, at any corner,
# and where a register or macro clock pin hangs on a trunk net.

set database $::env(DATABASE)
set sdc      [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]

# ------------------------------------------------------------------------------
# Libraries, database and parasitics
# ------------------------------------------------------------------------------

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $database
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(OBJECTS_DIR) clock_skew.spef]
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Self-test damage
# ------------------------------------------------------------------------------

source flow/clock_sinks.tcl
if {[info exists ::env(BREAK)] && $::env(BREAK) ne ""} {
  if {$::env(BREAK) ne "trunk"} {
    error "clock_skew: unknown damage '$::env(BREAK)'"
  }
  set done 0
  foreach net [clock_sinks::nets] {
    if {$done || [clock_sinks::is_trunk $net]} continue
    set driver [clock_sinks::driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [clock_sinks::is_sink $iterm]} {
        $iterm disconnect
        $iterm connect [[[$driver getInst] findITerm A] getNet]
        puts "damage: [[$iterm getInst] getName] moved onto a trunk net"
        set done 1
        break
      }
    }
  }
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Registers on port paths
# ------------------------------------------------------------------------------

source flow/port_registers.tcl
set port_registers [port_registers]

# ------------------------------------------------------------------------------
# Arrivals by clock and corner
# ------------------------------------------------------------------------------

# The latency of each register's active edge, midway between early and late,
# as the port budgets of the SDC count it. Macros are no sinks here.
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]

set failures 0
puts [format "%-6s %-6s %9s %9s %9s %9s %8s %6s %10s %8s  %s" \
        clock corner registers min_ps mean_ps max_ps skew_ps ports offset_ps bound_ps result]
dict for {clock pins} $arrivals {
  set period [get_property [get_clocks $clock] period]
  set bound  [expr {max(0.05 * $period, 30.0)}]
  foreach corner $::env(CORNERS) {
    set all   {}
    set ports {}
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} continue
      set time [expr {[dict get $corners $corner] * 1e12}]
      lappend all $time
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        lappend ports $time
      }
    }
    if {![llength $all]} continue
    set mean   [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set offset 0.0
    foreach time $ports {
      set offset [expr {max($offset, abs($time - $mean))}]
    }
    set result [expr {$offset <= $bound ? "pass" : "FAIL"}]
    if {$result eq "FAIL"} {
      incr failures
    }
    puts [format "%-6s %-6s %9d %9.1f %9.1f %9.1f %8.1f %6d %10.1f %8.1f  %s" \
            $clock $corner [llength $all] [tcl::mathfunc::min {*}$all] $mean \
            [tcl::mathfunc::max {*}$all] \
            [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
            [llength $ports] $offset $bound $result]
  }
}

# ------------------------------------------------------------------------------
# Sinks on trunk nets
# ------------------------------------------------------------------------------

set trunk_sinks [clock_sinks::on_trunks]
foreach entry $trunk_sinks {
  lassign $entry iterm net
  puts "trunk sink: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
}
puts "clock pins on trunk nets: [llength $trunk_sinks]"

if {$failures || [llength $trunk_sinks]} {
  puts "clock_skew: $failures clock and corner pairs out of bound,\
 [llength $trunk_sinks] clock pins on trunk nets"
  puts "CLOCK REPORT FAIL"
  exit 1
}
puts "CLOCK REPORT PASS"

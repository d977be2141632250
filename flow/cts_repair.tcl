# ==============================================================================
# cts_repair.tcl: SRAM clocks, constraints and repair after the tree
# ==============================================================================

# Clock nets at and below the given one, through tree buffers
proc tree_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Clock pins of the registers whose outputs reach the instance's data inputs
proc launch_registers {inst} {
  set registers {}
  set seen  [dict create]
  set stack {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    lappend stack $net
  }
  while {[llength $stack]} {
    set stack [lassign $stack net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set source [$driver getInst]
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} [[$source getMaster] getName]]} {
      lappend registers [$source findITerm CLK]
    } elseif {![[$source getMaster] isBlock]} {
      foreach input [$source getITerms] {
        set next [$input getNet]
        if {[$input getIoType] ne "INPUT" || $next eq "NULL"} continue
        if {[$next getSigType] in {POWER GROUND}} continue
        lappend stack $next
      }
    }
  }
  return [lsort -unique $registers]
}

# Clock arrival at the slow corner, midway between early and late
proc slow_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set vertex [lindex [[get_pins $name] vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    return [dict get $corners slow]
  }
  return ""
}

# The net at the top of the buffered branch: a clock gate's output or the
# clock port
proc branch_root {net} {
  while {[set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# Net at or below the root, within reach of the point, whose arrival plus
# the estimated delay of a buffer pair comes nearest the target
proc nearest_feed {root point target pair_delay} {
  set reach         250
  set pair_delay_um 0.52e-12

  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $point pin_x pin_y
  set best   ""
  set source ""
  set report ""
  foreach net [tree_nets $root] {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    lassign [lrange [$driver getAvgXY] 1 2] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $reach} continue
    set arrival [slow_arrival $driver]
    if {$arrival eq ""} continue
    set estimate [expr {$arrival + $pair_delay + $pair_delay_um * $distance}]
    set cost     [expr {abs($estimate - $target) + 0.05e-12 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best      $net
      set best_cost $cost
      set source    [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      set report    [format "%.1f um, estimate %.1f ps, target %.1f ps" $distance \
                       [expr {$estimate * 1e12}] [expr {$target * 1e12}]]
    }
  }
  return [list $best $source $report]
}

# Each feed is {load pin, feeding net, location beside the pin, location
# beside the net's driver}. The resizer needs parasitics for the nets it
# splits, so each round of buffers is preceded by an estimate.
proc insert_pairs {prefix feeds} {
  estimate_parasitics -placement
  set index 0
  foreach feed $feeds {
    lassign $feed pin net location source
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$net getName] -load_pins $pin \
      -location $location -buffer_name clkbuf_${prefix}_$index -net_name clknet_${prefix}_$index
    incr index
  }

  estimate_parasitics -placement
  set index 0
  foreach feed $feeds {
    lassign $feed pin net location source
    set buffer [[net_driver [[sta::sta_to_db_pin $pin] getNet]] getInst]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$net getName] -load_pins [get_pins [$buffer getName]/A] \
      -location $source -buffer_name clkbuf_${prefix}_feed_$index -net_name clknet_${prefix}_feed_$index
    incr index
  }
}

# ------------------------------------------------------------------------------
# Clock arrivals of the built tree
# ------------------------------------------------------------------------------

# The helpers that the SDC uses for port budgets give each register's clock
# arrival. The SRAMs are still off the tree here.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set arrivals [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    dict set arrivals [sta::sta_to_db_pin $pin] [dict get $corners slow]
  }
}

# ------------------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------------------

# An SRAM clock pin (25 fF) hung on a register leaf 67 um away arrived 140 ps
# after that leaf's registers, so that every SRAM input missed hold by up to
# 130 ps. Each SRAM is driven instead by a pair of buffers, one beside the
# tree net that feeds it and one beside its clock pin. The feeding net is the
# one whose arrival, plus the pair's estimated delay, comes nearest to a point
# 50 ps ahead of the registers that launch into the SRAM. Its inputs have
# about 700 ps of setup slack, and an early clock helps its read paths. With
# a lead of 20 ps, the fit SRAMs' write enables missed their 50 ps hold by
# 24.3 ps at the fast corner once extracted (run r10), after passing at
# global route.
set sram_lead       50e-12
set sram_pair_delay 55e-12

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set sram_feeds {}
foreach entry $::sram_clocks {
  lassign $entry name root_name
  set inst [$block findInst $name]
  set pin  [$inst findITerm clk]
  lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y

  set launch {}
  foreach register [launch_registers $inst] {
    if {[dict exists $arrivals $register]} {
      lappend launch [dict get $arrivals $register]
    }
  }
  if {![llength $launch]} {
    error "cts_repair: no register launches into $name"
  }
  set target [expr {[tcl::mathop::+ {*}$launch] / [llength $launch] - $sram_lead}]

  lassign [nearest_feed [$block findNet $root_name] [list $pin_x $pin_y] $target $sram_pair_delay] \
    best source report
  if {$best eq ""} {
    error "cts_repair: no clock net within reach of $name"
  }
  $pin connect $best
  lappend sram_feeds [list [get_pins $name/clk] $best \
                        [list [expr {$pin_x / double($dbu) - 3.0}] [expr {$pin_y / double($dbu)}]] $source]
  puts "SRAM clock: $name fed from [$best getName], $report"
}
insert_pairs sram $sram_feeds

# ------------------------------------------------------------------------------
# Registers on trunk nets
# ------------------------------------------------------------------------------

# A register left on a net that also drives tree buffers takes the slew of a
# trunk wire: two flops in run r10 had 180 ps of clock slew at the typical
# corner, against 60. Each moves to the nearest leaf of its own branch.
source [file join [file dirname [info script]] clock_sinks.tcl]
puts "Registers moved off trunk nets: [clock_sinks::move_to_leaves]"

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Sign-off holds every register on a port path within 52 ps of its clock's
# mean arrival (5% of the clk period). The reset synchronizer beside rst_n,
# in the macro channels at the bottom edge, was clocked 80 to 94 ps after the
# mean. A port register further than 30 ps from the mean at either corner is
# taken off its leaf and fed by a buffer pair from its own branch, like the
# SRAMs. The rest of the bound is left for routing. A register's clock pin
# (0.6 fF) makes the pair 14 ps faster than an SRAM's (25 fF) does.
set port_limit      30e-12
set port_pair_delay 41e-12

source [file join [file dirname [info script]] port_registers.tcl]
set port_registers [port_registers]

estimate_parasitics -placement
set port_feeds {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times [dict create]
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  set means [dict map {corner values} $times {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]

  dict for {pin corners} $pins {
    set name [get_full_name [$pin instance]]
    if {![dict exists $port_registers $name]} continue
    set offset 0.0
    dict for {corner time} $corners {
      set offset [expr {max($offset, abs($time - [dict get $means $corner]))}]
    }
    if {$offset <= $port_limit} continue

    set iterm [sta::sta_to_db_pin $pin]
    lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
    lassign [nearest_feed [branch_root [$iterm getNet]] [list $pin_x $pin_y] [dict get $means slow] \
                    $port_pair_delay] best source report
    if {$best eq ""} {
      error "cts_repair: no clock net within reach of $name"
    }
    $iterm disconnect
    $iterm connect $best
    lappend port_feeds [list $pin $best \
                          [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] $source]
    puts [format "Port register: %s %.1f ps off %s, fed from %s, %s" $name [expr {$offset * 1e12}] \
            $clock [$best getName] $report]
  }
}
insert_pairs port $port_feeds

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival once the tree is
# built, so the SDC is read again.
set ::clock_tree_built 1
source $::env(REPAIR_SDC_FILE)
set_propagated_clock [all_clocks]

# scan_en is left free from here on, so that hold is also repaired on the
# shift paths into the scan inputs. The functional SDC holds it at 0, which
# hides those paths, and sign-off checks each mode by its own SDC.
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement

# Placement left scan_en unbuffered while it was held constant, and it
# reaches every scan flop.
repair_design_helper
source [file join [file dirname [info script]] timing_summary.tcl]

# Hold on the 12,221 scan links needs more buffers than the default cap of
# 20% of the instances: the first run stopped at 15,718 (RSZ-0060). Setup
# is repaired first, then hold with the kit's delay cells
# (flow/hold_cells.tcl), the order of one repair_timing call.
source [file join [file dirname [info script]] hold_cells.tcl]
repair_timing_helper -setup -max_buffer_percent 40
hold_repair -helper -max_buffer_percent 40

detailed_placement
check_placement -verbose

estimate_parasitics -placement
source [file join [file dirname [info script]] timing_summary.tcl]

# ==============================================================================
# cts_repair.tcl: SRAM clocks, constraints and repair after the tree
# ==============================================================================

# Clock nets below the given one through tree buffers that clock registers
proc register_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        # Dummy loads of the tree builder drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  foreach bterm [$net getBTerms] {
    return [lrange [$bterm getFirstPinLocation] 1 2]
  }
  return {}
}

# ------------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ------------------------------------------------------------------------------

# Each SRAM takes the leaf net, of the same clock and gating, whose buffer is
# nearest its clock pin, so that it is clocked with the registers around it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach entry $::sram_clocks {
  lassign $entry name root_name
  set pin  [[$block findInst $name] findITerm clk]
  set root [$block findNet $root_name]
  lassign [lrange [$pin getAvgXY] 1 2] pin_x pin_y

  set best     $root
  set distance ""
  foreach leaf [register_leaves $root] {
    set location [driver_location $leaf]
    if {![llength $location]} continue
    lassign $location x y
    set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance eq "" || $length < $distance} {
      set best     $leaf
      set distance $length
    }
  }
  $pin connect $best
  if {$distance eq ""} {
    puts "SRAM clock: $name back on $root_name, no register leaf found"
  } else {
    puts [format "SRAM clock: %s on %s, %.1f um from its buffer" \
            $name [$best getName] [expr {$distance / double($dbu)}]]
  }
}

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
# 20% of the instances: the first run stopped at 15,718 (RSZ-0060).
repair_timing_helper -max_buffer_percent 40

detailed_placement
check_placement -verbose

estimate_parasitics -placement
source [file join [file dirname [info script]] timing_summary.tcl]

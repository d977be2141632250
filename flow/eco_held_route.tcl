# ==============================================================================
# eco_held_route.tcl: route changed nets around held wiring
# ==============================================================================

# A scratch session. Every routed net is turned into fixed special wiring,
# so that the router's workers treat it as an obstacle and neither check
# nor rip it up, and only the nets without wires are routed. The new
# wires are written as steps for flow/eco_splice.tcl; nothing of this
# session's database is kept.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_HELD_STEM)_edit.odb 5_route.sdc
set_thread_count 8
source [file join [file dirname [info script]] wire_steps.tcl]

set block [ord::get_db_block]
set stem  $::env(ECO_HELD_STEM)
set start [clock seconds]

# Held nets to special wiring
set held    0
set shapes  0
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend changed $net
    }
    continue
  }
  set swire [odb::dbSWire_create $net FIXED]
  $wire_paths begin $wire
  while {[$wire_paths getNextPath $wire_path]} {
    while {[$wire_paths getNextShape $wire_shape]} {
      set piece [$wire_shape cget -shape]
      if {[$piece isVia]} {
        set point [$wire_shape cget -point]
        set via [$piece getTechVia]
        if {$via eq "NULL"} {
          set via [$piece getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$piece getTechLayer] \
          [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax] NONE
      }
      incr shapes
    }
  }

  # Patches, placed from the last point of their path
  foreach step [wire_ops $wire] {
    switch -- [lindex $step 0] {
      path {
        set layer [[ord::get_db_tech] findLayer [lindex $step 1]]
      }
      junction - short - vwire {
        set layer [[ord::get_db_tech] findLayer [lindex $step 2]]
      }
      point - point_ext {
        lassign $step kind x y
      }
      rect {
        lassign $step kind x1 y1 x2 y2
        odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] \
          [expr {$x + $x2}] [expr {$y + $y2}] NONE
        incr shapes
      }
    }
  }

  # The router reads a special net's guides too and stops with DRT-0218
  # when they reach no pin, so the guides go with the wire.
  odb::dbWire_destroy $wire
  $net clearGuides
  $net setSpecial
  incr held
}
puts "ECO held: $held nets made special with $shapes shapes, [llength $changed] nets to route"
puts [format "ECO held: conversion took %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]

# A repair that changed nothing leaves no net to route
if {![llength $changed]} {
  close [open $::env(RESULTS_DIR)/${stem}_wires.tcl w]
  puts "ECO held: no net to route"
  puts "ECO held route complete"
  exit
}

# The first route's stored access points are removed. Kept, they name pins
# of special nets, and the router stops with DRT-0300 after routing.
set points 0
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
  incr points
}
puts "ECO held: $points stored access points removed"

# Route
set routed [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_${stem}.log -verbose 1
puts [format "ECO held: detailed_route took %.1f minutes" [expr {([clock seconds] - $routed) / 60.0}]]

# Wires of the changed nets
set unrouted [wire_write $changed $::env(RESULTS_DIR)/${stem}_wires.tcl "ECO held"]
set stray 0
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr stray
  }
}
puts "ECO held: [llength $changed] changed nets written, $unrouted unrouted, $stray held nets given a wire"
if {$unrouted || $stray} {
  error "eco_held_route: $unrouted nets unrouted, $stray held nets given a wire"
}
puts "ECO held route complete"

# ==============================================================================
# eco_crop_route.tcl: route a round's unwired nets in a cropped scratch copy
# ==============================================================================

# A scratch session, as flow/eco_held_route.tcl, with two differences:
#
# - The copy is cropped. The region is every guide and pin box of the nets
#   to route, grown by ECO_CROP_MARGIN_UM (default 2 um). Held wiring
#   outside it is left out, and so are the cells that lie wholly outside
#   it, so that pin access and each router iteration work on the region
#   only. In the held-wire trials on the whole die, pin access took 4.5 to
#   5.7 minutes and each of the first iterations 5 to 12 minutes, mostly
#   on regions with nothing to route. A wire that left the region would
#   not see the wiring left out; the round's check reads the spliced
#   database in full and would mark it.
# - The router stops after iteration ECO_CROP_END_ITER (default 4, so five
#   iterations: three optimization and two guide-tile ones; the router's
#   -droute_end_iter runs the iteration that it names), and its last
#   markers are not an error here. In the trials, markers against held wires stayed at
#   9 to 13 for 40 iterations, since the router may not rip up special
#   wiring; and the sixth iteration (stubborn tiles) of the release trial
#   at 10 ps held 35 GB for 35 markers that it could not remove. The round's
#   next step (flow/eco_held_release.tcl) frees the held nets that the
#   markers name, and the round routes again.
#
# ECO_CROP_HELD chooses how the held nets that reach the region are held:
#
# - special (default): as fixed special wiring, cut to the region. The
#   router reads no regular wiring or patches left on a special net, and its
#   maze adds no corner-to-corner cost around special shapes, so the release
#   trials of run r20 left Corner Spacing faults against held wires.
# - fixed: as the same regular wiring, whole, with every path of wire type
#   FIXED and the pin entries left out (the cells outside the region are
#   removed). The router reads a net whose first path is FIXED as fixed
#   (src/drt/src/io/io.cpp of OpenROAD's public source): its route queue
#   rips up no fixed net (FlexDRWorker::canRipup), its checker reports no
#   fault between two fixed shapes, and its patches are read as they are.
#   A held net that has no shape in the region is left out as in the
#   special mode. The router's picture of each fixed net is its entry
#   count: one that differs after the route is reported.
#
# Every routed net is written as steps to STEM_wires.tcl for
# flow/eco_splice.tcl; the router's markers go to STEM_drc.rpt.

source [file join [file dirname [info script]] wire_steps.tcl]

set stem   $::env(ECO_HELD_STEM)
set pass   [expr {[info exists ::env(ECO_CROP_PASS)] ? $::env(ECO_CROP_PASS) : 1}]
set iters  [expr {[info exists ::env(ECO_CROP_END_ITER)] ? $::env(ECO_CROP_END_ITER) : 4}]
set grow_um [expr {[info exists ::env(ECO_CROP_MARGIN_UM)] ? $::env(ECO_CROP_MARGIN_UM) : 2.0}]
set held_as [expr {[info exists ::env(ECO_CROP_HELD)] ? $::env(ECO_CROP_HELD) : "special"}]
if {$held_as ni {special fixed}} {
  error "eco_crop_route: ECO_CROP_HELD is '$held_as', not special or fixed"
}

# The routing session needs only the database's technology, cells and
# wiring; timing is read after the splice.
read_db $::env(RESULTS_DIR)/${stem}_edit.odb
set_thread_count 8

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set start [clock seconds]
set grow  [expr {int($grow_um * [$block getDbUnitsPerMicron])}]

# ------------------------------------------------------------------------------
# Nets to route and the region
# ------------------------------------------------------------------------------

set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend changed $net
  }
}

# The region as a set of 1 um tiles
set tile [$block getDbUnitsPerMicron]
proc mark {x0 y0 x1 y1} {
  global tile grow region
  for {set i [expr {($x0 - $grow) / $tile}]} {$i <= ($x1 + $grow) / $tile} {incr i} {
    for {set j [expr {($y0 - $grow) / $tile}]} {$j <= ($y1 + $grow) / $tile} {incr j} {
      set region($i,$j) 1
    }
  }
}
proc inside {x0 y0 x1 y1} {
  global tile region
  for {set i [expr {$x0 / $tile}]} {$i <= $x1 / $tile} {incr i} {
    for {set j [expr {$y0 / $tile}]} {$j <= $y1 / $tile} {incr j} {
      if {[info exists region($i,$j)]} {
        return 1
      }
    }
  }
  return 0
}

set guides 0
foreach net $changed {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr guides
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
set die [$block getDieArea]
set die_tiles [expr {(([$die xMax] - [$die xMin]) / $tile + 1) * (([$die yMax] - [$die yMin]) / $tile + 1)}]
puts [format "ECO crop: pass %d, %d nets to route, %d guides, region %d of %d tiles of 1 um (%.1f%%)" \
  $pass [llength $changed] $guides [array size region] $die_tiles [expr {100.0 * [array size region] / $die_tiles}]]
if {$guides == 0 && [llength $changed]} {
  error "eco_crop_route: the nets to route have no guides"
}

# ------------------------------------------------------------------------------
# Held nets to special wiring, inside the region
# ------------------------------------------------------------------------------

proc hold_special {} {
global block tech held shapes left wire_paths wire_path wire_shape
set held   0
set shapes 0
set left   0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net FIXED]
  $wire_paths begin $wire
  while {[$wire_paths getNextPath $wire_path]} {
    while {[$wire_paths getNextShape $wire_shape]} {
      set piece [$wire_shape cget -shape]
      if {![inside [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]} {
        incr left
        continue
      }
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
        set layer [$tech findLayer [lindex $step 1]]
      }
      junction - short - vwire {
        set layer [$tech findLayer [lindex $step 2]]
      }
      point - point_ext {
        lassign $step kind x y
      }
      rect {
        lassign $step kind x1 y1 x2 y2
        set box [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        if {![inside {*}$box]} {
          incr left
          continue
        }
        odb::dbSBox_create $swire $layer {*}$box NONE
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
puts "ECO crop: $held nets held as special wiring, $shapes shapes inside the region, $left left out"
}


# ------------------------------------------------------------------------------
# Held nets as fixed regular wiring, where they reach the region
# ------------------------------------------------------------------------------

# Steps of a wire with every path FIXED and without pin entries
proc fixed_ops {ops} {
  set result {}
  foreach op $ops {
    switch -- [lindex $op 0] {
      path                 { lset op 2 FIXED }
      junction - short - vwire { lset op 3 FIXED }
      iterm - bterm        { continue }
    }
    lappend result $op
  }
  return $result
}

# Whether a held wire has a shape or patch in the region
proc wire_inside {wire ops} {
  $::wire_paths begin $wire
  while {[$::wire_paths getNextPath $::wire_path]} {
    while {[$::wire_paths getNextShape $::wire_shape]} {
      set piece [$::wire_shape cget -shape]
      if {[inside [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]} {
        return 1
      }
    }
  }
  foreach step $ops {
    switch -- [lindex $step 0] {
      point - point_ext {
        lassign $step kind x y
      }
      rect {
        lassign $step kind x1 y1 x2 y2
        if {[inside [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc hold_fixed {} {
  global block held left fixed_length
  set held 0
  set left 0
  set fixed_length [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set ops [wire_ops $wire]
    set reach [wire_inside $wire $ops]
    odb::dbWire_destroy $wire
    $net clearGuides
    if {!$reach} {
      # Left out as in the special mode: a special net without shapes
      $net setSpecial
      incr left
      continue
    }
    set wire [wire_encode $net [fixed_ops $ops]]
    dict set fixed_length $net [$wire length]
    incr held
  }
  puts "ECO crop: $held nets held as fixed wiring, $left held nets with no shape in the region left out"
}

if {$held_as eq "fixed"} {
  hold_fixed
} else {
  hold_special
}

# Cells wholly outside the region
set removed 0
set kept    0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr kept
    continue
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "ECO crop: $kept cells kept, $removed cells outside the region left out"

# The first route's stored access points are removed. Kept, they name pins
# of special nets, and the router stops with DRT-0300 after routing.
set points 0
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
  incr points
}
puts "ECO crop: $points stored access points removed"
puts [format "ECO crop: preparation took %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set routed [clock seconds]
set report $::env(REPORTS_DIR)/${stem}_drc.rpt
file delete -force $report
detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/maze_${stem}.log \
  -droute_end_iter $iters -verbose 1
puts [format "ECO crop: detailed_route took %.1f minutes" [expr {([clock seconds] - $routed) / 60.0}]]
set markers 0
if {[file exists $report]} {
  set stream [open $report]
  set markers [regexp -all {violation type:} [read $stream]]
  close $stream
}
puts "ECO crop: $markers router markers"

# Wires of the routed nets
set unrouted [wire_write $changed $::env(RESULTS_DIR)/${stem}_wires.tcl "ECO crop"]
set stray 0
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr stray
  }
}
if {$held_as eq "fixed"} {
  set moved 0
  dict for {net length} $fixed_length {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire length] != $length} {
      incr moved
      if {$moved <= 20} {
        puts "ECO crop: fixed net [$net getName] changed by the router"
      }
    }
  }
  puts "ECO crop: $moved of [dict size $fixed_length] fixed nets changed by the router"
}
puts "ECO crop: [llength $changed] routed nets written, $unrouted unrouted, $stray held nets given a wire"
if {$unrouted || $stray} {
  error "eco_crop_route: $unrouted nets unrouted, $stray held nets given a wire"
}
puts [format "ECO crop: pass took %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]
puts "ECO crop route complete"

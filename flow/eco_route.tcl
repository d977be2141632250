# ==============================================================================
# eco_route.tcl: changed nets and route of an incremental round
# ==============================================================================

# Master, place and orientation of each instance
proc instance_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Cells added, moved or resized since instance_state gave instances_before:
# a dict keyed by instance name, and the count of added cells. RSZ-0032
# counts a repair's last pass only, so the new cells are counted here.
proc changed_cells {instances_before} {
  set changed [dict create]
  set added 0
  dict for {name now} [instance_state] {
    if {![dict exists $instances_before $name]} {
      incr added
      dict set changed $name 1
    } elseif {[dict get $instances_before $name] ne $now} {
      dict set changed $name 1
    }
  }
  return [list $changed $added]
}

# Worst slack over the corners (seconds), max for setup and min for hold
proc worst_slack {side} {
  set worst 0.0
  foreach corner $::env(CORNERS) {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] $side])}]
  }
  return $worst
}

# One extraction for every corner (the kit has one rule set)
proc read_extraction {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Worst hold paths of each corner into REPORTS_DIR/STEM_CORNER.rpt
proc write_hold_reports {stem} {
  foreach corner $::env(CORNERS) {
    report_checks -path_delay min -scenes [sta::find_scene $corner] -group_path_count 20 \
      -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/${stem}_$corner.rpt
  }
}

# Pins of each signal net
proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set pins [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# New and changed cells (a dict keyed by instance name) are legalized with
# every other placed cell locked, and with a free site on each side, so that
# none abuts a cell whose wires stay. In run r14's first round, abutting
# hold buffers left 624 M1 spacing markers against the kept vias of their
# neighbours, which the router's incremental iterations may not move, and a
# neighbour's pin without access (DRT-1231).
proc eco_legalize {changed} {
  set block  [ord::get_db_block]
  set locked {}
  set padded {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $changed [$inst getName]]} {
      dpl::set_padding_inst $inst 1 1
      lappend padded $inst
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Signal nets of the cells beside each changed cell: in its row and the rows
# above and below, within reach_um of its edges. Their wires are routed
# again too, so that the router may move a kept via that crowds a new pin.
# Clock and supply nets are left as they are.
proc eco_neighbour_nets {changed reach_um} {
  set block [ord::get_db_block]
  set reach [expr {int($reach_um * [$block getDbUnitsPerMicron])}]
  set boxes {}
  dict for {name flag} $changed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $height}] \
                        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $height}]]
  }
  # Boxes are bucketed by 10 um of x, so each cell is tested against a few
  set bucket [expr {10 * [$block getDbUnitsPerMicron]}]
  set buckets [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set b [expr {$x0 / $bucket}]} {$b <= $x1 / $bucket} {incr b} {
      dict lappend buckets $b $box
    }
  }
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $changed [$inst getName]] || [[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    set b [expr {(([$box xMin] + [$box xMax]) / 2) / $bucket}]
    if {![dict exists $buckets $b]} continue
    foreach near [dict get $buckets $b] {
      lassign $near x0 y0 x1 y1
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]
            || [$net getNonDefaultRule] ne "NULL"} continue
        dict set nets [$net getName] 1
      }
      break
    }
  }
  return $nets
}

# Removes the wires of each net whose pins changed or belong to a changed
# cell (a dict keyed by instance name), and of the neighbours' nets (a dict
# keyed by net name), and returns how many nets that was
proc eco_rewire {nets_before changed {neighbours {}}} {
  set block  [ord::get_db_block]
  set rewire [dict create]
  dict for {name flag} $neighbours {
    dict set rewire $name 1
  }
  dict for {name pins} [net_state] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set rewire $name 1
      continue
    }
    foreach pin $pins {
      if {[dict exists $changed [file dirname $pin]]} {
        dict set rewire $name 1
        break
      }
    }
  }
  dict for {name flag} $rewire {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $rewire]
}

# The router can stop with DRT-1231 on a pin of a net that was not touched,
# beside the changed cells. That net's wire is removed as well and the route
# is run again, at most three times.
proc eco_detailed_route {drc_report maze_log} {
  set block    [ord::get_db_block]
  set attempts 0
  while {true} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_report -output_maze $maze_log -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$message ne "DRT-1231" || ![llength $pins] || [incr attempts] > 3} {
      error $message
    }
    # A retry helps only where a wire was removed
    set removed 0
    foreach {line pin} $pins {
      set inst [$block findInst [file dirname $pin]]
      set net  [[$inst findITerm [file tail $pin]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
        puts "ECO route: no access to $pin, wires of [$net getName] removed"
      } else {
        puts "ECO route: no access to $pin, whose net [$net getName] has no wire"
      }
    }
    if {!$removed} {
      error $message
    }
  }
  if {![design_is_routed]} {
    error "eco_route: nets left unrouted"
  }
}

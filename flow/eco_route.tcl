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

# Removes the wires of each net whose pins changed or belong to a changed
# cell (a dict keyed by instance name), and returns how many nets that was
proc eco_rewire {nets_before changed} {
  set block  [ord::get_db_block]
  set rewire [dict create]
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
    foreach {line pin} $pins {
      set inst [$block findInst [file dirname $pin]]
      set net  [[$inst findITerm [file tail $pin]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "ECO route: no access to $pin, wires of [$net getName] removed"
    }
  }
  if {![design_is_routed]} {
    error "eco_route: nets left unrouted"
  }
}

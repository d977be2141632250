# ==============================================================================
# eco_route.tcl: detailed route of an incremental round
# ==============================================================================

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

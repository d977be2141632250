# ==============================================================================
# correlation.tcl: slack of fixed endpoints across parasitic estimates
# ==============================================================================

# The repair after global route picks twenty endpoints (the ten worst for
# hold at the fast corner and the ten worst for setup at the slow corner) and
# writes their slack at every corner. The ECO stage reads the same list on
# extracted parasitics, so the two tables compare like with like and the
# repair margins can be set from the difference.

proc correlation_slack {pin scene side} {
  set path [find_timing_paths -to [get_pins $pin] -path_delay $side -scenes $scene]
  if {![llength $path]} {
    return ""
  }
  return [get_property [lindex $path 0] slack]
}

proc correlation_pick {} {
  set picked {}
  foreach {scene side} {fast min slow max} {
    set count 0
    foreach path [find_timing_paths -path_delay $side -scenes [sta::find_scene $scene] \
                    -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
      set pin [get_property $path endpoint]
      if {[$pin is_top_level_port]} continue
      set name [get_full_name $pin]
      if {$name in $picked} continue
      lappend picked $name
      if {[incr count] == 10} break
    }
  }
  return $picked
}

# One line an endpoint: name, then setup and hold slack at each corner, in
# the SDC's unit (ps)
proc correlation_write {file label endpoints} {
  set stream [open $file w]
  puts $stream "# $label: endpoint, then setup and hold slack (ps) at [join $::env(CORNERS) {, }]"
  foreach pin $endpoints {
    set line [list $pin]
    foreach corner $::env(CORNERS) {
      set scene [sta::find_scene $corner]
      foreach side {max min} {
        set slack [correlation_slack $pin $scene $side]
        lappend line [expr {$slack eq "" ? "--" : [format %.1f $slack]}]
      }
    }
    puts $stream [join $line " "]
  }
  close $stream
}

proc correlation_read {file} {
  set endpoints {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend endpoints [lindex $line 0]
  }
  close $stream
  if {![llength $endpoints]} {
    error "correlation: no endpoints in $file"
  }
  return $endpoints
}

# ==============================================================================
# hold_estimates.tcl: hold slack before and after extraction, by part
# ==============================================================================

# Usage, on a routed database and its extraction:
#   make hold-estimates [HOLD_ESTIMATES_DB=5_3_fillcell.odb HOLD_ESTIMATES_SPEF=5_4_eco_before.spef]
#
# Hold slack of every endpoint under HOLD_ESTIMATES_LIMIT ps (extracted, at
# either corner) is read with the extraction, with placement estimates for
# every net (as the repair after the tree sees it) and with global-route
# estimates (as the repair after global routing sees it). Each path is
# split into launch clock arrival, data delay and required time, so that the
# change of slack between the two can be laid on the clock or the data.
# A third figure combines the estimate's data delay with the extraction's
# clock arrivals (with their coupling to the routed signal wires). With
# HOLD_ESTIMATES_CLOCK_SPEF, the extraction of the clock nets routed alone
# (make clock-route-trial) is read into the global-route estimates as a
# third kind of estimate, which is what a repair before routing would see
# if the clock nets were routed first. Fails on a missing file, an empty
# endpoint list or an endpoint without a path.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_ESTIMATES_DB) $::env(HOLD_ESTIMATES_SDC)
set_propagated_clock [all_clocks]

set spef  $::env(RESULTS_DIR)/$::env(HOLD_ESTIMATES_SPEF)
set limit $::env(HOLD_ESTIMATES_LIMIT)
set table $::env(REPORTS_DIR)/hold_estimates.txt

proc fail {message} {
  puts $message
  puts "HOLD ESTIMATES FAIL"
  exit 1
}

if {![file exists $spef]} {
  fail "hold_estimates: no extraction $spef"
}
set clock_spef [expr {[info exists ::env(HOLD_ESTIMATES_CLOCK_SPEF)] ? $::env(HOLD_ESTIMATES_CLOCK_SPEF) : ""}]
if {$clock_spef ne "" && ![file exists $clock_spef]} {
  fail "hold_estimates: no clock extraction $clock_spef"
}

# Launch arrival, data arrival and required time of the worst hold path to
# a pin, or an empty list
proc path_parts {pin scene} {
  set path [find_timing_paths -to [get_pins $pin] -path_delay min -scenes $scene]
  if {![llength $path]} {
    return {}
  }
  set path   [lindex $path 0]
  set points [get_property $path points]
  set launch [get_property [lindex $points 0] arrival]
  set data   [get_property [lindex $points end] arrival]
  set slack  [get_property $path slack]
  return [list $launch [expr {$data - $launch}] [expr {$data - $slack}] $slack]
}

# ------------------------------------------------------------------------------
# Endpoints on the extraction
# ------------------------------------------------------------------------------

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set endpoints {}
foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -path_delay min -scenes [sta::find_scene $corner] \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} continue
    dict set endpoints [get_full_name $pin] 1
  }
}
set endpoints [dict keys $endpoints]
if {![llength $endpoints]} {
  fail "hold_estimates: no endpoint under $limit ps"
}
puts "Hold estimates: [llength $endpoints] endpoints under $limit ps extracted"

# Path parts of every endpoint at each corner, keyed by corner and pin
proc read_parts {endpoints label} {
  set parts [dict create]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach pin $endpoints {
      set path [path_parts $pin $scene]
      if {![llength $path]} {
        fail "hold_estimates: no hold path to $pin at $corner on $label"
      }
      dict set parts $corner $pin $path
    }
  }
  return $parts
}

set extracted [read_parts $endpoints extraction]

# ------------------------------------------------------------------------------
# The same endpoints on placement and global-route estimates
# ------------------------------------------------------------------------------

# The global-route estimate needs the database's guides; without them that
# kind is left out and said so.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set kinds {placement}
if {[grt::have_routes]} {
  lappend kinds global_routing
} else {
  puts "Hold estimates: no global routes in the database, global_routing left out"
}

set estimated [dict create]
foreach kind $kinds {
  estimate_parasitics -$kind
  dict set estimated $kind [read_parts $endpoints "$kind estimates"]
}

# With HOLD_ESTIMATES_CLOCK_SPEF (make clock-route-trial's extraction of
# the clock nets routed alone), that file is read by corner name into the
# global-route estimates, which replaces the parasitics of the nets in it
# alone: what a repair before routing would see in a flow that routed the
# clock nets first.
if {$clock_spef ne ""} {
  if {"global_routing" ni $kinds} {
    fail "hold_estimates: a clock extraction needs the global routes"
  }
  foreach corner $::env(CORNERS) {
    read_spef -name $corner $clock_spef
  }
  lappend kinds clock_route
  dict set estimated clock_route [read_parts $endpoints "global-route estimates with routed clocks"]
}

# ------------------------------------------------------------------------------
# Table and summary
# ------------------------------------------------------------------------------

# Per endpoint and corner: slack estimated, extracted, and with extracted
# clocks; then the change of launch arrival, data delay and required time
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

set stream [open $table w]
puts $stream "# endpoint estimate corner slack_estimated slack_extracted slack_clock_extracted d_launch d_data d_required (ps)"
foreach kind $kinds {
  foreach corner $::env(CORNERS) {
    set changes {launch {} data {} required {} slack {} mixed {}}
    set under {estimated 0 extracted 0 mixed 0}
    foreach pin $endpoints {
      lassign [dict get $estimated $kind $corner $pin] launch_e data_e required_e slack_e
      lassign [dict get $extracted $corner $pin] launch_x data_x required_x slack_x
      set mixed [expr {$launch_x + $data_e - $required_x}]
      set d_launch   [expr {$launch_x - $launch_e}]
      set d_data     [expr {$data_x - $data_e}]
      set d_required [expr {$required_x - $required_e}]
      puts $stream [format "%s %s %s %.1f %.1f %.1f %.1f %.1f %.1f" $pin $kind $corner \
        $slack_e $slack_x $mixed $d_launch $d_data $d_required]
      dict lappend changes launch $d_launch
      dict lappend changes data $d_data
      dict lappend changes required $d_required
      dict lappend changes slack [expr {$slack_x - $slack_e}]
      dict lappend changes mixed [expr {$slack_x - $mixed}]
      foreach {name value} [list estimated $slack_e extracted $slack_x mixed $mixed] {
        if {$value < 0} {
          dict incr under $name
        }
      }
    }
    puts [format "Hold estimates %s %s: endpoints under 0 ps: estimated %d, extracted %d, with extracted clocks %d" \
      $kind $corner [dict get $under estimated] [dict get $under extracted] [dict get $under mixed]]
    dict for {name values} $changes {
      puts [format "Hold estimates %s %s: %-8s change 5%% %7.1f  median %7.1f  95%% %7.1f ps" $kind $corner $name \
        [percentile $values 0.05] [percentile $values 0.5] [percentile $values 0.95]]
    }
  }
}
close $stream
puts "Hold estimates complete: $table"

# ==============================================================================
# eco_held_edit.tcl: hold repair before a held-wire route
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_HELD_START) 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count 8

set summary [file join [file dirname [info script]] timing_summary.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]
set stem $::env(ECO_HELD_STEM)

# Extraction of the start, from its own session
read_extraction $::env(RESULTS_DIR)/$::env(ECO_HELD_SPEF)
puts "ECO held: timing of the start"
source $summary

# Worst slack of a pin over the corners (ps), or an empty string
proc pin_slack {pin side} {
  set worst ""
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -to [get_pins $pin] -path_delay $side \
                    -scenes [sta::find_scene $corner]] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Instance that drives a pin's net
proc pin_driver {pin} {
  foreach iterm [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "ECO held: no driver of $pin"
}

# Endpoints under the margin on the extraction
set margin $::env(ECO_HELD_MARGIN)
set pins   {}
foreach corner $::env(CORNERS) {
  foreach path [find_timing_paths -path_delay min -scenes [sta::find_scene $corner] \
                  -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    set endpoint [get_property $path endpoint]
    if {![$endpoint is_top_level_port]} {
      lappend pins [get_full_name $endpoint]
    }
  }
}

# A new search frees the paths of the last, so the slacks are read after
set short [dict create]
foreach pin [lsort -unique $pins] {
  dict set short $pin [list [pin_slack $pin min] [pin_slack $pin max] \
                          [get_full_name [get_nets -of_objects [get_pins $pin]]]]
}
puts "ECO held: [dict size $short] endpoints under the margin on the extraction"

# Repair
set start [clock seconds]
set instances_before [instance_state]
set nets_before      [net_state]

remove_fillers
global_route -start_incremental

hold_repair -setup_margin 0 -hold_margin $::env(ECO_HELD_MARGIN) \
  -max_buffer_percent $::env(ECO_HELD_BUFFER_PERCENT) -verbose

# Once the incremental route has started, the repair reads estimated
# parasitics, on which an endpoint can look several picoseconds better
# than on the extraction (run r25: -1.1 ps extracted, +7.5 ps estimated, at
# FF), so it may leave it alone. Each such endpoint gets a delay cell at its
# pin, the smallest whose estimated delay lifts the extracted slack over
# the margin without a setup miss.
estimate_parasitics -placement
set delay_cells {}
foreach cell [hold_cells] {
  lappend delay_cells [get_name $cell]
}
set delay_cells [lsort $delay_cells]
unset_dont_use [hold_cells]
set index 0
dict for {pin figures} $short {
  lassign $figures hold setup net
  if {[get_full_name [get_nets -of_objects [get_pins $pin]]] ne $net} {
    continue
  }
  set hold_estimated  [pin_slack $pin min]
  set setup_estimated [pin_slack $pin max]
  set name  hold_extracted_$index
  set fixed ""
  foreach cell $delay_cells {
    if {$fixed eq ""} {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
        -buffer_name $name -net_name ${name}_net
      set name [pin_driver $pin]
    } else {
      replace_cell $name $cell
    }
    estimate_parasitics -placement
    set hold_after  [expr {$hold + [pin_slack $pin min] - $hold_estimated}]
    set setup_after [expr {$setup + [pin_slack $pin max] - $setup_estimated}]
    if {$setup_after < 0} {
      break
    }
    set fixed $cell
    if {$hold_after >= $margin} {
      break
    }
  }
  if {$fixed eq ""} {
    error "ECO held: no delay cell at $pin keeps setup"
  }
  replace_cell $name $fixed
  estimate_parasitics -placement
  puts [format "ECO held: %s at %s, hold %.1f ps extracted, %.1f ps expected, setup %.1f ps expected" \
          $fixed $pin $hold [expr {$hold + [pin_slack $pin min] - $hold_estimated}] \
          [expr {$setup + [pin_slack $pin max] - $setup_estimated}]]
  incr index
}
set_dont_use [hold_cells]

# The kept nets take their extracted parasitics again for the report
read_extraction $::env(RESULTS_DIR)/$::env(ECO_HELD_SPEF)

lassign [changed_cells $instances_before] changed added
puts "ECO held: $added cells added, [expr {[dict size $changed] - $added}] moved or resized by the repair"
puts "ECO held: estimated timing after the repair"
source $summary

# Legalize and rewire
eco_legalize $changed
global_connect
set rewired [eco_rewire $nets_before $changed]
puts "ECO held: wires of $rewired nets removed"

global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt

orfs_write_db $::env(RESULTS_DIR)/${stem}_edit.odb
puts [format "ECO held: edit took %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]
puts "ECO held edit complete"

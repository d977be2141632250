# ==============================================================================
# timing_summary.tcl: worst and total slack at each corner
# ==============================================================================

foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    puts [format "Timing %-5s %-5s worst %8.1f ps  total %10.1f ps" $corner $check \
            [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
  }
}

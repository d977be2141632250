# ==============================================================================
# hold_cells.tcl: the kit's delay cells for hold repair
# ==============================================================================

# The platform's dont-use list bars every cell whose name holds "xp" (weak
# drives), and with them the kit's delay cells HB1xp67 to HB4xp67. Hold
# repair then chains BUFx2 cells (about 11 ps each at FF), which is most of
# the flow's hold buffers. HB4xp67 gives about 29 ps at FF for 1.4 times a
# BUFx2's area, and the repair picks its buffer by delay per area. So each
# hold repair frees the LVT delay cells for its own call and bars them
# again after it; no other repair inserts them.
proc hold_cells {} {
  set cells [get_lib_cells HB*xp67_ASAP7_75t_L]
  if {![llength $cells]} {
    error "hold_cells: no delay cells HB*xp67_ASAP7_75t_L in the libraries"
  }
  return $cells
}

# repair_timing -hold with the delay cells free; the arguments are
# repair_timing's, or repair_timing_helper's with -helper first
proc hold_repair {args} {
  set command repair_timing
  if {[lindex $args 0] eq "-helper"} {
    set command repair_timing_helper
    set args [lrange $args 1 end]
  }
  set cells [hold_cells]
  unset_dont_use $cells
  set failed [catch {uplevel 1 [list $command -hold {*}$args]} message options]
  set_dont_use $cells
  if {$failed} {
    return -options $options $message
  }
}

# ==============================================================================
# port_registers.tcl: registers that start or end port paths
# ==============================================================================

# Instances that start or end a constrained path to or from a port, as a dict
# keyed by name. Paths without a clock at the port (asynchronous resets) are
# left out.
proc port_registers {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }

  set registers [dict create]
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[get_property $end startpoint_clock] eq ""} continue
    dict set registers [get_full_name [[get_property $end endpoint] instance]] 1
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[get_property $end endpoint_clock] eq ""} continue
    set start [get_property $end startpoint]
    if {[$start is_top_level_port]} continue
    dict set registers [get_full_name [$start instance]] 1
  }
  return $registers
}

# ==============================================================================
# pins.tcl: port placement by interface
# ==============================================================================

# Sourced by floorplan.tcl, whose core, macro row and bank figures it uses.

# Ports whose names match any of the patterns, each bus in bit order
proc ports_named {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spreads the ports evenly from one coordinate to another along an edge.
# West and east pins are on M4, south and north pins on M5.
proc spread {names edge from to} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set die_left   [expr {[$die xMin] / double($dbu)}]
  set die_bottom [expr {[$die yMin] / double($dbu)}]
  set die_right  [expr {[$die xMax] / double($dbu)}]
  set die_top    [expr {[$die yMax] / double($dbu)}]
  set count [llength $names]
  set step  [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    switch $edge {
      west  { set location [list $die_left  $along]; set layer M4; set size {0.192 0.024} }
      east  { set location [list $die_right $along]; set layer M4; set size {0.192 0.024} }
      south { set location [list $along $die_bottom]; set layer M5; set size {0.024 0.192} }
      north { set location [list $along $die_top];    set layer M5; set size {0.024 0.192} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# ------------------------------------------------------------------------------
# Tracks in, west
# ------------------------------------------------------------------------------

set band_bottom [expr {$row_top + 2.0}]
set band_top    [expr {$core_top - 2.0}]

spread [ports_named trk_in_tvalid trk_in_tready trk_in_tlast trk_in_tuser* trk_in_tdata*] \
  west $band_bottom $band_top

# ------------------------------------------------------------------------------
# Tracks out, east
# ------------------------------------------------------------------------------

spread [ports_named trk_out_tvalid trk_out_tready trk_out_tlast trk_out_tuser* trk_out_tdata*] \
  east $band_bottom $band_top

# ------------------------------------------------------------------------------
# Hits in, north
# ------------------------------------------------------------------------------

spread [ports_named hit_tvalid hit_tready hit_tlast hit_tdest* hit_tuser* hit_tkeep* hit_tdata*] \
  north [expr {$core_left + 0.20 * $core_width}] [expr {$core_left + 0.80 * $core_width}]

# ------------------------------------------------------------------------------
# APB, clock and reset, scan, south
# ------------------------------------------------------------------------------

set middle [expr {$core_left + 0.5 * $core_width}]

spread {clk}   south $middle $middle
spread {rst_n} south [expr {$middle + 2.0}] [expr {$middle + 2.0}]

spread [ports_named pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr \
          apb_paddr* apb_pwdata* apb_prdata*] \
  south [expr {$core_left + 0.10 * $core_width}] [expr {$middle - 4.0}]

spread [ports_named scan_en scan_in* scan_out*] \
  south [expr {$middle + 6.0}] [expr {$core_left + 0.80 * $core_width}]

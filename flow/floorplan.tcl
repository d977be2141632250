# ==============================================================================
# floorplan.tcl: macro row, hit banks and pins
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set core_width  [expr {$core_right - $core_left}]

proc macro_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Lowest y at or above the given one that puts a signal pin, at pin_y inside
# the placed macro, on an M4 track.
proc on_m4_track {y pin_y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  set origin [expr {$origin / double($dbu)}]
  set pitch  [expr {$step / double($dbu)}]
  set tracks [expr {ceil(($y + $pin_y - $origin) / $pitch - 1e-6)}]
  return [expr {$origin + $tracks * $pitch - $pin_y}]
}

# Nearest site position at or west of x
proc on_site {x} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set left  [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set site  [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
  return [expr {$left + floor(($x - $left) / $site + 1e-6) * $site}]
}

proc place_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# ------------------------------------------------------------------------------
# Constant macro row
# ------------------------------------------------------------------------------

# From west to east: the extrapolation pair, then four fit pairs. Each pair
# faces across its channel and stands back to back with the next. R180 puts
# the pins on the east edge and MX on the west, and both turn the read data
# to the top of the macro, next to the central band.
set row_names {
  u_extrap_mem0 u_extrap_mem1
  u_fit_mem0 u_fit_mem1 u_fit_mem2 u_fit_mem3
  u_fit_mem4 u_fit_mem5 u_fit_mem6 u_fit_mem7
}
set south_channel 10.8
set pair_gap      0.972

lassign [size_of [macro_named *u_fit_mem0*]] row_macro_width row_macro_height
set pairs   [expr {[llength $row_names] / 2}]
set channel [expr {($core_width - 2 * $pairs * $row_macro_width - ($pairs - 1) * $pair_gap) / $pairs}]

# The first read data pin sits 0.06 um from the macro's lower edge, which
# both orientations turn to the top.
set row_bottom [on_m4_track [expr {$core_bottom + $south_channel}] [expr {$row_macro_height - 0.06}]]
set row_top    [expr {$row_bottom + $row_macro_height}]

set x $core_left
foreach {west east} $row_names {
  place_at [macro_named *${west}*] [on_site $x] $row_bottom R180
  set x [expr {$x + $row_macro_width + $channel}]
  place_at [macro_named *${east}*] [on_site $x] $row_bottom MX
  set x [expr {$x + $row_macro_width + $pair_gap}]
}
puts [format "Macro row from y %.3f to %.3f um, channels %.3f um" $row_bottom $row_top $channel]

# ------------------------------------------------------------------------------
# Hit banks
# ------------------------------------------------------------------------------

# The banks stand on the north edge over the middle of the band, pins to the
# west for the scanners and read data at the bottom, towards the band.
set bank_names {u_bank0 u_bank1 u_bank2 u_bank3}
set bank_first  0.30
set bank_pitch  0.16

lassign [size_of [macro_named *u_bank0*]] bank_width bank_height
set bank_bottom [on_m4_track [expr {$core_top - $bank_height - 0.05}] 0.06]

set index 0
foreach name $bank_names {
  set x [on_site [expr {$core_left + ($bank_first + $index * $bank_pitch) * $core_width}]]
  place_at [macro_named *${name}*] $x $bank_bottom R0
  incr index
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] pins.tcl]

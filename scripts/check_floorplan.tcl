# ==============================================================================
# check_floorplan.tcl: placed design against the floorplan and scan targets
# ==============================================================================

# Usage: openroad -exit -no_init scripts/check_floorplan.tcl
#   env DATABASE  placed database (required)
#   env CONFIG    flow settings (default flow/config.mk)
#   env BREAK     optional damage for the self-test: orientation, pin, chain,
#                 hierarchy, supply, macro, portbuffer

set database $::env(DATABASE)
set config   [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "flow/config.mk"}]
set damage   [expr {[info exists ::env(BREAK)] ? $::env(BREAK) : ""}]

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL: $message"
}

proc um {value} {
  upvar #0 dbu dbu
  return [expr {$value / double($dbu)}]
}

# ------------------------------------------------------------------------------
# Self-test damage
# ------------------------------------------------------------------------------

switch $damage {
  "" {}
  orientation {
    foreach inst [$block getInsts] {
      if {[string match *u_fit_mem3* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
      }
    }
  }
  pin {
    place_pin -pin_name "trk_out_tdata\[0\]" -layer M4 -location {0.5 150.0} -pin_size {0.072 0.5}
  }
  chain {
    set found 0
    foreach inst [$block getInsts] {
      if {!$found && [string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        set found 1
      }
    }
  }
  hierarchy {
    set index 0
    foreach inst [$block getInsts] {
      if {[string match {u_hit_search/g_layer\\\[2\\\].u_select/*} [$inst getName]]} {
        $inst rename "flat_[incr index]"
      }
    }
  }
  supply {
    foreach inst [$block getInsts] {
      if {[string match BUF* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
  }
  portbuffer {
    # The first scan input's buffer is bypassed: its loads move to the port
    set in_net [[$block findBTerm "scan_in\[0\]"] getNet]
    foreach iterm [$in_net getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {![$load isOutputSignal]} {
          $load disconnect
          $load connect $in_net
        }
      }
    }
  }
  macro {
    foreach inst [$block getInsts] {
      if {[string match *u_fit_mem5* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$inst getLocation] ne "" ? [lindex [$inst getLocation] 0] - 2000 : 0}] [lindex [$inst getLocation] 1]
      }
    }
  }
  default {
    error "check_floorplan: unknown damage '$damage'"
  }
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

set settings [dict create]
set handle [open $config]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $handle

foreach {key wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![dict exists $settings $key]} {
    fail "flow setting $key is missing"
  } elseif {[dict get $settings $key] ne $wanted} {
    fail "flow setting $key is [dict get $settings $key], expected $wanted"
  }
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Starting utilization as the specification defines it: cell area after scan
# replacement plus macro area, over the core area. Taps, end caps and cells
# that placement added are left out, so the figure is the one the outline was
# derived from.
set core       [$block getCoreArea]
set core_area  [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area  0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE" && ![string match *_driver_* [$inst getName]] \
              && ![regexp {^(TAP|PHY|FILL|place|rebuffer|split|wire|hold|input|output)} [$inst getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
        $utilization $cell_area $macro_area $core_area]
if {$utilization < 54.0 || $utilization > 58.0} {
  fail [format "starting utilization %.2f%% is outside 56%% +/- 2" $utilization]
}
set aspect [expr {[um [$core dx]] / [um [$core dy]]}]
if {$aspect < 0.9 || $aspect > 1.1} {
  fail [format "core aspect ratio %.3f is not near square" $aspect]
}

# ------------------------------------------------------------------------------
# Macros: count, row, order, orientation, keep-outs
# ------------------------------------------------------------------------------

set row_order {u_extrap_mem0 u_extrap_mem1 u_fit_mem0 u_fit_mem1 u_fit_mem2 u_fit_mem3
               u_fit_mem4 u_fit_mem5 u_fit_mem6 u_fit_mem7}
set row_x {}
set row_y {}
set index 0
foreach name $row_order {
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] *$name*]
  if {[llength $found] != 1} {
    fail "macro $name found [llength $found] times"
    incr index
    continue
  }
  set inst [$block findInst [lindex $found 0]]
  set wanted [expr {$index % 2 ? "MX" : "R180"}]
  if {[$inst getOrient] ne $wanted} {
    fail "$name is [$inst getOrient], expected $wanted"
  }
  if {[$inst getMaster] ne [[ord::get_db] findMaster fakeram7_2048x39]} {
    fail "$name is not a fakeram7_2048x39"
  }
  lassign [$inst getLocation] x y
  lappend row_x $x
  lappend row_y $y
  incr index
}
if {[llength [lsort -unique $row_y]] > 1} {
  fail "the constant macros do not stand in one row"
}
if {$row_x ne [lsort -integer $row_x]} {
  fail "the constant macros are not in west-to-east order"
}
if {[llength $row_y] && [um [expr {[lindex $row_y 0] - [$core yMin]}]] > 20.0} {
  fail "the macro row is not along the south of the core"
}

foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] *$name*]
  if {[llength $found] != 1} {
    fail "bank $name found [llength $found] times"
    continue
  }
  set inst [$block findInst [lindex $found 0]]
  set box  [$inst getBBox]
  if {[um [expr {[$core yMax] - [$box yMax]}]] > 5.0} {
    fail "bank $name is not on the north edge"
  }
}

# Every macro inside the core, on the manufacturing grid and clear of the
# others
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$macro getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "[$macro getName] is off the manufacturing grid"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$macro getName] is not fixed ([$macro getPlacementStatus])"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set second [$other getBBox]
    if {[$box xMax] > [$second xMin] && [$box xMin] < [$second xMax] && [$box yMax] > [$second yMin] && [$box yMin] < [$second yMax]} {
      fail "[$macro getName] overlaps [$other getName]"
    }
  }
}

# Keep-out of half a micron around every macro
set halo [expr {int(0.5 * $dbu) - 1}]
foreach macro $macros {
  set box [$macro getBBox]
  set xl [expr {[$box xMin] - $halo}]
  set yl [expr {[$box yMin] - $halo}]
  set xh [expr {[$box xMax] + $halo}]
  set yh [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $xl && [$cell xMin] < $xh && [$cell yMax] > $yl && [$cell yMin] < $yh} {
      fail "[$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  fail "[llength $unconnected] supply pins are on no supply net, first [lrange $unconnected 0 4]"
}

# ------------------------------------------------------------------------------
# Kept hierarchy: hit_select and the fit broadcast copies
# ------------------------------------------------------------------------------

# The ECO finds each hit_select by name, and each fit channel keeps its own
# register copy of the macro address and the broadcast term.
set prefixes {}
for {set layer 0} {$layer < 4} {incr layer} {
  lappend prefixes "u_hit_search/g_layer\\\\\\\[$layer\\\\\\\].u_select/*"
}
for {set channel 0} {$channel < 4} {incr channel} {
  lappend prefixes "u_fit/g_channel\\\\\\\[$channel\\\\\\\].u_channel/address*"
  lappend prefixes "u_fit/g_channel\\\\\\\[$channel\\\\\\\].u_channel/term*"
}
foreach prefix $prefixes {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $prefix [$inst getName]]} {
      set found 1
      break
    }
  }
  if {!$found} {
    fail "no cell matches $prefix"
  }
}

# ------------------------------------------------------------------------------
# Pins by edge and layer
# ------------------------------------------------------------------------------

set die [$block getDieArea]
proc edge_of {bterm} {
  upvar #0 die die
  set box  [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set best ""
  set least ""
  foreach {edge distance} $distances {
    if {$least eq "" || $distance < $least} {
      set least $distance
      set best  $edge
    }
  }
  return [list $best [[$box getTechLayer] getName]]
}

set sides {
  trk_in_*  west
  trk_out_* east
  hit_*     north
  apb_*     south
  scan_*    south
  clk       south
  rst_n     south
  pclk      south
  presetn   south
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} {
    fail "port $name has no pin"
    continue
  }
  lassign [edge_of $bterm] edge layer
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    fail "port $name has no assigned edge"
  } elseif {$edge ne $wanted} {
    fail "port $name is on the $edge edge, expected $wanted"
  }
  if {$layer ni {M2 M3 M4 M5 M6 M7}} {
    fail "port $name is on $layer, outside M2 to M7"
  }
}
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_x   [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0}]
set centre    [expr {([$die xMin] + [$die xMax]) / 2.0}]
if {abs($clock_x - $centre) > 10.0 * $dbu} {
  fail [format "clk enters %.1f um from the south centre" [um [expr {$clock_x - $centre}]]]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each chain is followed from its scan_in port through the SI pins to the
# scan_out port. Buffers and inverters that repair added on the way are
# passed through.
proc scan_sinks {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

set scan_flops 0
set reached [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    fail "[$inst getName] is not a scan flip-flop"
  }
}
set lengths {}
for {set chain 0} {$chain < 17} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    lappend lengths 0
    continue
  }
  set net    [$port getNet]
  set length 0
  set ends   {}
  while {1} {
    lassign [scan_sinks $net] flops ports
    if {[llength $flops] > 1} {
      fail "chain $chain forks after $length flops"
    }
    if {![llength $flops]} {
      set ends $ports
      break
    }
    set next [lindex $flops 0]
    if {[dict exists $reached [$next getName]]} {
      fail "chain $chain reaches [$next getName] twice"
      break
    }
    dict set reached [$next getName] $chain
    incr length
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
  if {"scan_out\[$chain\]" ni $ends} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
}
puts "scan flops $scan_flops, chain lengths $lengths"
if {[dict size $reached] != $scan_flops} {
  fail "[expr {$scan_flops - [dict size $reached]}] scan flip-flops are on no chain"
}
set total 0
foreach length [lrange $lengths 0 15] {
  incr total $length
}
set mean [expr {$total / 16.0}]
foreach length [lrange $lengths 0 15] {
  if {abs($length - $mean) > 0.1 * $mean} {
    fail [format "core chain of %d flops is more than 10%% from the mean %.1f" $length $mean]
  }
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every signal port but the two clocks meets one buffer: an input feeds a
# single buffer and an output is driven by one, or by a tie cell where it is
# constant. Scan ports are included, since their chains are stitched after
# the stock port buffering.
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {$name in {clk pclk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    lappend unbuffered $name
    continue
  }
  set loads   {}
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getMaster]
    } else {
      lappend loads [[$iterm getInst] getMaster]
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set cells $loads
  } else {
    set cells $drivers
  }
  set master   [expr {[llength $cells] == 1 ? [[lindex $cells 0] getName] : ""}]
  set buffered [string match BUF* $master]
  if {[$bterm getIoType] eq "OUTPUT" && [string match TIE* $master]} {
    set buffered 1
  }
  if {!$buffered} {
    lappend unbuffered $name
  }
}
if {[llength $unbuffered]} {
  fail "[llength $unbuffered] ports have no port buffer, first [lrange $unbuffered 0 4]"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"

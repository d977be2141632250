# ==============================================================================
# scan_stitch.tcl: scan chains by location after global placement
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set core_chains 16
set column      10.8

# Clock port that reaches a clock pin through clock gates and buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A flop whose data comes straight from a flop of another clock is the first
# stage of a synchronizer.
proc first_stage {flop root} {
  set data [[$flop findITerm D] getNet]
  if {$data eq "NULL"} {
    return 0
  }
  foreach iterm [$data getITerms] {
    if {![$iterm isOutputSignal]} continue
    set clock [[$iterm getInst] findITerm CLK]
    if {$clock ne "NULL" && [clock_root [$clock getNet]] ne $root} {
      return 1
    }
  }
  return 0
}

# Removes the tie cell, or the buffer and its tie cell, that held a scan
# output low.
proc remove_constant {inst} {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    odb::dbInst_destroy $inst
    return
  }
  if {![string match BUF* $master]} {
    error "scan_stitch: [$inst getName] ($master) drives a scan output"
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  set loads [lmap iterm [$input getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  if {![llength $loads] && ![llength [$input getBTerms]]} {
    foreach iterm [$input getITerms] {
      remove_constant [$iterm getInst]
    }
    odb::dbNet_destroy $input
  }
}

# ------------------------------------------------------------------------------
# Flops by clock and location
# ------------------------------------------------------------------------------

set flops(clk)  {}
set flops(pclk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![info exists flops($root)]} {
    error "scan_stitch: [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  # Columns of the core are walked up and down in turn, so that consecutive
  # flops of a chain stand close together.
  set band [expr {int($x / ($column * $dbu))}]
  set key  [expr {$band % 2 ? -$y : $y}]
  lappend flops($root) [list $band $key $inst [[$inst findITerm CLK] getNet]]
}

# A link that joins two clock branches (a gate's output and the free tree,
# or two gates) sees the skew between them with only a few ps of data delay,
# and such links took most of the hold buffers after the clock tree. The
# flops on each clock net are therefore walked on their own, and the nets
# follow in the order in which the walk first reaches them.
foreach root {clk pclk} {
  set walk     [lsort -integer -index 0 [lsort -integer -index 1 $flops($root)]]
  set branches [dict create]
  foreach entry $walk {
    dict lappend branches [lindex $entry 3] [lindex $entry 2]
  }
  set flops($root) [concat {*}[dict values $branches]]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Sixteen core chains of equal length in walking order, and one APB chain
set chains {}
set count  [llength $flops(clk)]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last  [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [list clk [lrange $flops(clk) $first $last]]
}
lappend chains [list pclk $flops(pclk)]

set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set index  0
foreach entry $chains {
  lassign $entry root members

  # A chain must not end on a synchronizer's first stage, whose output may
  # feed nothing but the next stage. Such a tail trades places with the
  # nearest flop before it that is not one.
  set tail [lindex $members end]
  if {[first_stage $tail $root]} {
    for {set other [expr {[llength $members] - 2}]} {$other > 0} {incr other -1} {
      if {![first_stage [lindex $members $other] $root]} break
    }
    lset members end [lindex $members $other]
    lset members $other $tail
  }

  # Chain input, links and output buffer. The ports were buffered before
  # global placement, while the scan inputs had no loads, so a scan input
  # gets its buffer here (run r10 had two without one, and their first
  # flops missed hold by 24 ps). A buffer already on the port is used.
  set in_port  [$block findBTerm "scan_in\[$index\]"]
  set in_net   [$in_port getNet]
  set previous ""
  foreach iterm [$in_net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![$iterm isOutputSignal]} {
      set previous [[$inst findITerm Y] getNet]
    }
  }
  if {$previous eq ""} {
    set in_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$index"]
    set previous  [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect $previous
    set pin_box [[lindex [$in_port getBPins] 0] getBBox]
    $in_buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $in_buffer setPlacementStatus PLACED
  }
  foreach flop $members {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The port was tied low until now
  set port     [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    remove_constant [$iterm getInst]
  }
  set driver [odb::dbInst_create $block $buffer "scan_out_driver_$index"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $port_net
  $driver setLocation {*}[[lindex $members end] getLocation]
  $driver setPlacementStatus PLACED

  puts "Scan chain $index on $root: [llength $members] flops"
  incr index
}

# scan_en is held by case analysis while the ports are buffered, so it is
# skipped there. It gets its buffer here, and the repair after the tree
# buffers its fanout.
set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
set enable_buffer [odb::dbInst_create $block $buffer scan_en_buffer]
set enable_loads  [odb::dbNet_create $block scan_en_buffered]
foreach iterm [$enable_net getITerms] {
  $iterm disconnect
  $iterm connect $enable_loads
}
[$enable_buffer findITerm A] connect $enable_net
[$enable_buffer findITerm Y] connect $enable_loads
set pin_box [[lindex [$enable_port getBPins] 0] getBBox]
$enable_buffer setLocation [$pin_box xMin] [$pin_box yMin]
$enable_buffer setPlacementStatus PLACED

global_connect

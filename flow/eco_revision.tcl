# ==============================================================================
# eco_revision.tcl: ECO revision cells added to the frozen database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START) $::env(ECO_START_SDC)
source [file join [file dirname [info script]] clock_sinks.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# At most 200 existing cells may move or change size. The limit can be set
# lower to see the count fail.
set most_changed 200
if {[info exists ::env(ECO_MOST_CHANGED)]} {
  set most_changed $::env(ECO_MOST_CHANGED)
}
set routed [design_is_routed]



proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# ------------------------------------------------------------------------------
# Patch table
# ------------------------------------------------------------------------------

# eco/patch_cells.py lists the cells of the revised synthesis that the base
# lacks. A pin goes to a new net, or to a net of the base named by the cell
# and pin that drive it (any one of them that the database still has).
set cells     {}
set registers {}
set rewires   {}
proc eco_cell     {name master pins} { lappend ::cells     [list $name $master $pins] }
proc eco_register {name master pins} { lappend ::registers [list $name $master $pins] }
proc eco_rewire   {name pin net}     { lappend ::rewires   [list $name $pin $net] }
source $::env(ECO_PATCH)

proc base_net {drivers} {
  set block [ord::get_db_block]
  foreach driver $drivers {
    lassign $driver name pin
    if {$name eq "port"} {
      set bterm [$block findBTerm $pin]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        return [$bterm getNet]
      }
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} continue
    # A macro output that the base left open gets its own net
    if {[$iterm getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_[regsub -all {[][]} $pin _]"]
      $iterm connect $net
    }
    return [$iterm getNet]
  }
  error "eco_revision: no net of the base is driven by [join $drivers {, }]"
}

proc patch_net {token} {
  set block [ord::get_db_block]
  lassign $token kind value
  if {$kind eq "base"} {
    return [base_net $value]
  }
  set net [$block findNet $value]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $value]
  }
  return $net
}

# Synthesis maps registers to DFFHQN, which the base swapped for its scan twin
proc placed_master {master} {
  regsub {^DFFHQNx([0-9])_} $master {SDFHx\1_} master
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    error "eco_revision: no master $master"
  }
  return $found
}

# ------------------------------------------------------------------------------
# New cells and connections
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]

set instances_before [instance_state]
set nets_before      [net_state]

remove_fillers
if {$routed} {
  global_route -start_incremental
}

set added {}
set is_new [dict create]
foreach entry [concat $cells $registers] {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [placed_master $master] $name]
  if {$inst eq "NULL"} {
    error "eco_revision: cannot create $name"
  }
  foreach {pin token} $pins {
    [$inst findITerm $pin] connect [patch_net $token]
  }
  lappend added $inst
  dict set is_new $inst 1
}

set flops {}
foreach entry $registers {
  lappend flops [$block findInst [lindex $entry 0]]
}

# Old logic left without loads is removed
set removed 0
set released {}
foreach entry $rewires {
  lassign $entry name pin token
  set iterm [[$block findInst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend released [[$iterm getNet] getName]
  }
  $iterm disconnect
  $iterm connect [patch_net $token]
}
# Nets are held by name, since one can be reached twice and destroyed in
# between.
while {[llength $released]} {
  set released [lassign $released name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "" || [[$driver getMaster] isBlock]
      || [regexp {^(SDF|DFF|ICG)} [[$driver getMaster] getName]]} continue
  foreach iterm [$driver getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend released [[$iterm getNet] getName]
    }
  }
  puts "ECO revision: [$driver getName] removed, its output is no longer read"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each new cell starts at the centre of the existing cells on its nets, so
# it lands beside the logic that it joins. Clock, scan enable and reset nets
# span the block and are left out. Cells with only new neighbours follow
# them in a second pass.
set wide_net 16
foreach pass {1 2 3} {
  foreach inst $added {
    if {[$inst getPlacementStatus] eq "PLACED"} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $wide_net} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
        lassign [center $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      if {$pass < 3} continue
      error "eco_revision: [$inst getName] has no placed neighbour"
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
}

# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------

# The patch gives a new flop the root net of its branch (a clock port or a
# clock gate's output). The flop is moved to the nearest leaf of that
# branch, so that it sees the skew of its neighbours.
foreach flop $flops {
  set clock [$flop findITerm CLK]
  set root  [clock_sinks::branch_root [$clock getNet]]
  set here  [center $flop]
  set best  ""
  foreach leaf [clock_sinks::leaves $root] {
    set source [clock_sinks::driver $leaf]
    if {$source eq ""} continue
    set gap [distance $here [lrange [$source getAvgXY] 1 2]]
    if {$best eq "" || $gap < $best_gap} {
      set best     $leaf
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "eco_revision: no clock leaf below [$root getName] for [$flop getName]"
  }
  $clock disconnect
  $clock connect $best
  puts [format "ECO revision: %s clocked from leaf %s, %.1f um from its driver" \
          [$flop getName] [$best getName] [expr {$best_gap / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# A new flop goes into the nearest link of an existing chain whose two flops
# share its clock leaf, so the link keeps no skew. The scan flop has only an
# inverted output, so the chain gains one inversion, which the scan shift
# test reads from the netlist. A link with a hold buffer between its flops
# is passed over.
foreach flop $flops {
  set leaf [[$flop findITerm CLK] getNet]
  set here [center $flop]
  set best ""
  foreach iterm [$leaf getITerms] {
    set previous [$iterm getInst]
    if {$previous eq $flop || ![string match SDFH* [[$previous getMaster] getName]]} continue
    set link [[$previous findITerm QN] getNet]
    if {$link eq "NULL"} continue
    foreach load [$link getITerms] {
      set next [$load getInst]
      if {[[$load getMTerm] getName] ne "SI" || $next eq $flop} continue
      if {[[$next findITerm CLK] getNet] ne $leaf} continue
      set gap [distance $here [center $previous]]
      if {$best eq "" || $gap < $best_gap} {
        set best     [list $previous $load]
        set best_gap $gap
      }
    }
  }
  if {$best eq ""} {
    error "eco_revision: no scan link on leaf [$leaf getName] for [$flop getName]"
  }
  lassign $best previous load
  set link [$load getNet]
  $load disconnect
  [$flop findITerm SI] connect $link
  $load connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  puts [format "ECO revision: %s shifts between %s and %s, %.1f um away" [$flop getName] \
          [$previous getName] [[$load getInst] getName] [expr {$best_gap / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Buffering
# ------------------------------------------------------------------------------

# One cell drives the mask select of all four hit_select instances, which
# stand far apart. repair_design buffers and sizes the new nets, while every
# cell and net of the base is set dont_touch, so that it changes none of
# them.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set untouched {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend untouched $inst
  }
}
foreach net [$block getNets] {
  if {[dict exists $nets_before [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend untouched $net
  }
}
repair_design

# Hold on the paths that the change adds. The new register bit lives on the
# register file's gated branch and its per-event copy on the hit search's
# free branch, and the logic that it replaces carried two hold buffers, so
# the new paths are repaired here with the base still untouchable: a buffer
# can go only on a new net. The margin is the one of the base's ECO rounds
# (8 ps); the estimate of placement stands for the wires of the new nets,
# which are short beside the cells that they join.
proc new_endpoints {flops added} {
  set pins {}
  foreach flop $flops {
    foreach pin {D SI SE} {
      lappend pins "[$flop getName]/$pin"
    }
  }
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]} {
          lappend pins "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
    }
  }
  # Each pin is looked up by its exact name, not as a pattern
  set found {}
  foreach name [lsort -unique $pins] {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      error "eco_revision: endpoint $name not found by the timer"
    }
    lappend found $pin
  }
  return $found
}
proc report_new_hold {label endpoints} {
  foreach corner $::env(CORNERS) {
    puts "ECO revision: hold at $corner $label, paths to [llength $endpoints] endpoints of the change"
    report_checks -path_delay min -scenes [sta::find_scene $corner] -to $endpoints \
      -group_path_count 8 -endpoint_path_count 1 -format end
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $instances_before [$inst getName]] && ![dict exists $is_new $inst]} {
    lappend added $inst
    dict set is_new $inst 1
  }
}
set endpoints [new_endpoints $flops $added]
report_new_hold "before the repair" $endpoints
set before_hold [llength [$block getInsts]]
hold_repair -setup_margin 0 -hold_margin 8 -max_buffer_percent 1 -verbose
puts "ECO revision: [expr {[llength [$block getInsts]] - $before_hold}] hold buffers on the new nets"
foreach inst [$block getInsts] {
  if {![dict exists $instances_before [$inst getName]] && ![dict exists $is_new $inst]} {
    lappend added $inst
    dict set is_new $inst 1
  }
}
report_new_hold "after the repair" $endpoints
report_worst_slack -max
report_worst_slack -min

foreach object $untouched {
  $object setDoNotTouch 0
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Unchanged cells are locked, so that only the new cells move and the wires
# of the base stay valid; each new cell keeps a free site on either side.
set new_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $instances_before [$inst getName]]} {
    dict set new_cells [$inst getName] 1
  }
}
eco_legalize $new_cells

# Changed cells are counted against the allowance for the revision
set moved   0
set resized 0
set changed [dict create]
dict for {name now} [instance_state] {
  if {![dict exists $instances_before $name]} {
    dict set changed $name 1
    continue
  }
  set before [dict get $instances_before $name]
  if {[lindex $before 0] ne [lindex $now 0]} {
    incr resized
    dict set changed $name 1
  } elseif {$before ne $now} {
    incr moved
    dict set changed $name 1
  }
}
set count [expr {[llength [$block getInsts]] - [dict size $instances_before] + $removed}]
puts "ECO revision: $count cells added, [llength $flops] of them flops,\
 $removed removed, $moved moved, $resized resized"
if {$moved + $resized > $most_changed} {
  error "eco_revision: [expr {$moved + $resized}] existing cells moved or resized, more than $most_changed"
}

global_connect

if {!$routed} {
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
  puts "ECO revision placed; the start database is not routed, so routing is skipped"
  exit
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The nets whose pins changed or belong to a new or moved cell lose their
# wires, the two clock leaves that the new flops join among them, and get
# new guides; every other wire is kept. The make target routes these nets
# alone in a cropped scratch copy with every kept wire held as regular
# wiring of type FIXED (flow/eco_crop_route.tcl, through the release round
# of the Makefile), and splices their wires into this database. Should that
# round fail, flow/eco_revision_route.tcl routes every signal wire again
# on the stored guides, as the revision did up to run r23.
set touched [eco_rewire $nets_before $changed]
puts "ECO revision: $touched nets touched by the change lose their wires"

global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_revision.rpt

orfs_write_db $::env(RESULTS_DIR)/6_1_touched_edit.odb
puts "ECO revision complete"

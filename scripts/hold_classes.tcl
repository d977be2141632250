# ==============================================================================
# hold_classes.tcl: clock branch skew and hold buffers by class
# ==============================================================================

# Usage: make hold-classes DATABASE=..., or through the flow's environment:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/backend.mk run RUN_SCRIPT=scripts/hold_classes.tcl
#   env DATABASE  database after the tree, placed or routed (required)
#   env SDC       constraints (default constraints/func.sdc)
#   env BREAK     optional damage for the self-test: bypass (the loads of one
#                 hold buffer moved onto its input net)
#
# A clock branch is the part of a clock tree below a clock port or a clock
# gate's output, down to the next clock gate. Arrivals are the latency of
# each register's active edge, midway between early and late. Hold buffers
# are the instances that the resizer's hold repair names hold<n>.
#
# Fails where the database has no clock tree, where a hold buffer has no
# hold path through it or an end of that path lies on no branch, and where
# a report section comes out empty.

set started  [clock seconds]
set database $::env(DATABASE)
set sdc      [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set damage   [expr {[info exists ::env(BREAK)] ? $::env(BREAK) : ""}]

proc fail {message} {
  puts $message
  puts "HOLD CLASSES FAIL"
  exit 1
}

# ------------------------------------------------------------------------------
# Libraries, database and parasitics
# ------------------------------------------------------------------------------

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $database
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(OBJECTS_DIR) hold_classes.spef]
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------

# repair_timing names each hold buffer hold<n>, inside the module of the
# pin that it repairs.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend hold_buffers $inst
  }
}
set hold_buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $hold_buffers]

# ------------------------------------------------------------------------------
# Self-test damage
# ------------------------------------------------------------------------------

switch $damage {
  "" {}
  bypass {
    if {![llength $hold_buffers]} {
      error "hold_classes: no hold buffer to bypass"
    }
    set buffer [lindex $hold_buffers 0]
    set input  [[$buffer findITerm A] getNet]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $input
    }
    puts "damage: loads of [$buffer getName] moved onto [$input getName]"
  }
  default {
    error "hold_classes: unknown damage '$damage'"
  }
}

# ------------------------------------------------------------------------------
# Clock nets and branches
# ------------------------------------------------------------------------------

source flow/clock_sinks.tcl

set clock_nets [dict create]
set tree_cells 0
foreach net [clock_sinks::nets] {
  dict set clock_nets [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [clock_sinks::is_tree_cell [$iterm getInst]]} {
      incr tree_cells
    }
  }
}
puts "clock nets: [dict size $clock_nets], tree buffers and inverters: $tree_cells"
if {!$tree_cells} {
  fail "no clock tree: no buffer or inverter drives the clock nets of $database"
}

# Branch of a register, latch, clock gate or macro: the root of the net on its
# clock pin, or "" when no pin is on a clock net
set root_of_net [dict create]
proc branch {inst} {
  upvar #0 clock_nets clock_nets root_of_net root_of_net
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $clock_nets [$net getId]]} continue
    if {![dict exists $root_of_net [$net getId]]} {
      dict set root_of_net [$net getId] [[clock_sinks::branch_root $net] getName]
    }
    return [dict get $root_of_net [$net getId]]
  }
  return ""
}

# A branch is named by its clock gate, or by the port for the free tree.
proc branch_label {root} {
  set net    [[ord::get_db_block] findNet $root]
  set driver [clock_sinks::driver $net]
  if {$driver eq ""} {
    return "$root (port)"
  }
  return [[$driver getInst] getName]
}

proc is_sequential {inst} {
  return [expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]}]
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Skew by branch
# ------------------------------------------------------------------------------

set corners $::env(CORNERS)
set sinks           [dict create]
set clock_of_branch [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin times} $pins {
    set root [branch [[sta::sta_to_db_pin $pin] getInst]]
    if {$root eq ""} {
      fail "register [get_full_name $pin] is on no clock branch"
    }
    dict set clock_of_branch $root $clock
    foreach corner $corners {
      if {[dict exists $times $corner]} {
        dict lappend sinks [list $root $corner] [expr {[dict get $times $corner] * 1e12}]
      }
    }
  }
}
if {![dict size $sinks]} {
  fail "empty section: no register has a clock arrival"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

puts ""
puts "Skew by branch: register clock arrivals (ps), midway between early and late, macros left out"
set header [format "%-48s %-5s %6s" branch clock sinks]
foreach corner $corners {
  append header [format " %8s %8s %8s" ${corner}_min ${corner}_mean ${corner}_max]
}
puts $header

set branch_mean [dict create]
foreach root [lsort -dictionary [dict keys $clock_of_branch]] {
  set clock [dict get $clock_of_branch $root]
  set line  [format "%-48s %-5s %6d" [branch_label $root] $clock \
               [llength [dict get $sinks [list $root [lindex $corners 0]]]]]
  foreach corner $corners {
    set times [dict get $sinks [list $root $corner]]
    dict set branch_mean $root $corner [mean $times]
    append line [format " %8.1f %8.1f %8.1f" [tcl::mathfunc::min {*}$times] [mean $times] \
                   [tcl::mathfunc::max {*}$times]]
  }
  puts $line
}

puts ""
puts [format "%-5s %-6s %8s %13s %13s %9s" clock corner branches lowest_mean highest_mean spread]
foreach clock [lsort -unique [dict values $clock_of_branch]] {
  foreach corner $corners {
    set means {}
    dict for {root clock_name} $clock_of_branch {
      if {$clock_name eq $clock} {
        lappend means [dict get $branch_mean $root $corner]
      }
    }
    set low  [tcl::mathfunc::min {*}$means]
    set high [tcl::mathfunc::max {*}$means]
    puts [format "%-5s %-6s %8d %13.1f %13.1f %9.1f" $clock $corner [llength $means] $low $high \
            [expr {$high - $low}]]
  }
}

# ------------------------------------------------------------------------------
# Skew between branches that exchange data
# ------------------------------------------------------------------------------

# Branches, or "port", that launch into a net through combinational logic,
# kept by net
interp recursionlimit {} 20000
set launched [dict create]
proc launches {net} {
  upvar #0 launched launched clock_nets clock_nets
  set id [$net getId]
  if {[dict exists $launched $id]} {
    return [dict get $launched $id]
  }
  dict set launched $id {}
  if {[$net getSigType] in {POWER GROUND} || [dict exists $clock_nets $id]} {
    return {}
  }

  set found [dict create]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set found port 1
    }
  }
  set driver [clock_sinks::driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[is_sequential $inst]} {
      set root [branch $inst]
      if {$root ne ""} {
        dict set found $root 1
      }
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach key [launches [$iterm getNet]] {
          dict set found $key 1
        }
      }
    }
  }
  dict set launched $id [dict keys $found]
  return [dict keys $found]
}

# Capture pins are every data pin of a sequential cell but the scan input.
set exchange [dict create]
set crossing_clocks 0
foreach inst [$block getInsts] {
  if {![is_sequential $inst]} continue
  set capture [branch $inst]
  if {$capture eq ""} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] eq "SI" || [dict exists $clock_nets [[$iterm getNet] getId]]} continue
    foreach launch [launches [$iterm getNet]] {
      if {$launch eq "port" || $launch eq $capture} continue
      if {![dict exists $clock_of_branch $launch] || ![dict exists $clock_of_branch $capture]} continue
      if {[dict get $clock_of_branch $launch] ne [dict get $clock_of_branch $capture]} {
        incr crossing_clocks
        continue
      }
      dict incr exchange [list $launch $capture]
    }
  }
}
if {![dict size $exchange]} {
  fail "empty section: no functional path between two branches"
}

# Capture minus launch is the skew that a hold check loses.
set fast  [lindex $corners end]
set pairs {}
dict for {pair paths} $exchange {
  lassign $pair launch capture
  set skews {}
  foreach corner $corners {
    lappend skews [expr {[dict get $branch_mean $capture $corner] - [dict get $branch_mean $launch $corner]}]
  }
  lappend pairs [list $launch $capture $paths {*}$skews]
}
set pairs [lsort -real -decreasing -index [expr {2 + [llength $corners]}] $pairs]

puts ""
puts "Skew between branches: [llength $pairs] branch pairs with functional paths,\
 $crossing_clocks capture pins crossing clocks left out"
puts "paths: capture pins of the second branch that the first reaches; skew: capture mean minus launch mean (ps)"
set header [format "%-40s %-40s %7s" launch capture paths]
foreach corner $corners {
  append header [format " %10s" ${corner}_skew]
}
puts $header
proc pair_line {entry} {
  set line [format "%-40s %-40s %7d" [branch_label [lindex $entry 0]] [branch_label [lindex $entry 1]] \
              [lindex $entry 2]]
  foreach skew [lrange $entry 3 end] {
    append line [format " %10.1f" $skew]
  }
  return $line
}
foreach entry [lrange $pairs 0 14] {
  puts [pair_line $entry]
}

puts ""
puts "The same for the 15 pairs with the most paths"
puts $header
foreach entry [lrange [lsort -integer -decreasing -index 2 $pairs] 0 14] {
  puts [pair_line $entry]
}

# ------------------------------------------------------------------------------
# Hold buffers by class
# ------------------------------------------------------------------------------

# The repair after the tree leaves scan_en free so that it can mend the
# shift paths into the scan inputs, so the same paths are timed here.
unset_case_analysis [get_ports scan_en]

set masters [dict create]
foreach buffer $hold_buffers {
  dict incr masters [[$buffer getMaster] getName]
}
puts ""
puts "Hold buffers: [llength $hold_buffers] instances named hold<n>, cells $masters"
if {![llength $hold_buffers]} {
  fail "empty section: no hold buffer in $database"
}

# Pins that a buffer's output reaches through buffers: register, latch,
# clock gate and macro inputs, output ports and logic inputs
proc loads {inst} {
  upvar #0 clock_nets clock_nets
  set found {}
  set nets  [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $clock_nets [$net getId]]} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[is_sequential $load]} {
        lappend found [list sequential "[$load getName]/[[$iterm getMTerm] getName]"]
      } else {
        lappend found [list logic "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $found
}

set classes {
  "scan link, within one branch"
  "scan link, across branches"
  "functional, across branches"
  "functional, within one branch"
  "from an input port"
  "to an output port"
  "SRAM input"
}

# Class of one hold path, and its launch and capture branches
proc path_class {end} {
  set start [get_property $end startpoint]
  set stop  [get_property $end endpoint]
  if {[$stop is_top_level_port]} {
    return [list "to an output port" "" ""]
  }
  set capture_pin  [sta::sta_to_db_pin $stop]
  set capture_inst [$capture_pin getInst]
  if {[[$capture_inst getMaster] isBlock]} {
    return [list "SRAM input" "" [branch $capture_inst]]
  }
  if {[$start is_top_level_port]} {
    return [list "from an input port" "" [branch $capture_inst]]
  }
  set launch  [branch [[sta::sta_to_db_pin $start] getInst]]
  set capture [branch $capture_inst]
  if {$launch eq "" || $capture eq ""} {
    return [list "" $launch $capture]
  }
  set where [expr {$launch eq $capture ? "within one branch" : "across branches"}]
  if {[[$capture_pin getMTerm] getName] eq "SI"} {
    return [list "scan link, $where" $launch $capture]
  }
  return [list "functional, $where" $launch $capture]
}

# Path ends belong to the search that found them and are freed by the next
# one, so each search is read out at once.
proc read_ends {ends} {
  set found {}
  foreach end $ends {
    lappend found [list [get_full_name [get_property $end endpoint]] [get_property $end slack] \
                     [get_full_name [get_property $end startpoint]] {*}[path_class $end]]
  }
  return $found
}

# Every path into a register or port that a buffer reaches through buffers
# alone passes the buffer, so the worst hold path to that pin is taken. Where
# the buffer reaches logic, the worst hold path through its output is
# searched too, which takes about half a second. Each hold path is given as
# {endpoint slack startpoint class launch capture}.
proc hold_paths {buffer reached} {
  set pins {}
  set logic 0
  foreach entry $reached {
    lassign $entry kind name
    if {$kind eq "logic"} {
      set logic 1
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "hold_classes: no timing pin $name"
    }
    lappend pins $pin
  }
  set found {}
  if {[llength $pins]} {
    lappend found {*}[read_ends [find_timing_paths -to $pins -path_delay min \
                                   -group_path_count [llength $pins] -endpoint_path_count 1]]
  }
  if {$logic} {
    set through [read_ends [find_timing_paths -through [sta::find_pin "[$buffer getName]/Y"] \
                              -path_delay min -group_path_count 1 -endpoint_path_count 1]]
    if {[llength $through]} {
      lappend found [lindex [lsort -real -index 1 $through] 0]
    }
  }
  return $found
}

# A buffer whose only load is another buffer has the same hold paths, so
# each chain is timed once, at its last buffer.
proc chain_end {buffer} {
  upvar #0 clock_nets clock_nets
  while 1 {
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [dict exists $clock_nets [$net getId]]} break
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} break
    set buffer [lindex $loads 0]
  }
  return $buffer
}

# Each buffer takes the class of its worst hold path. Each endpoint that it
# reaches takes the class of its own worst path through the buffer.
set buffer_class   [dict create]
set endpoint_class [dict create]
set pair_buffers   [dict create]
set mixed          0
set through_logic  0
set chain_paths [dict create]
foreach buffer $hold_buffers {
  set name [$buffer getName]
  set last [chain_end $buffer]
  if {![dict exists $chain_paths [$last getName]]} {
    set reached [loads $last]
    if {[lsearch -index 0 $reached logic] >= 0} {
      incr through_logic
    }
    dict set chain_paths [$last getName] [hold_paths $last $reached]
  }
  set paths [dict get $chain_paths [$last getName]]

  # Stop at the first buffer that cannot be classified.
  if {![llength $paths]} {
    fail "unclassified buffer: $name has no hold path through it"
  }
  foreach path $paths {
    lassign $path pin slack start class launch capture
    if {$class eq ""} {
      fail "unclassified buffer: $name, path from $start to $pin has an end on no clock branch"
    }
  }

  set worst ""
  set kinds [dict create]
  foreach path $paths {
    lassign $path pin slack start class launch capture
    dict set kinds $class 1
    if {![dict exists $endpoint_class $pin] || $slack < [lindex [dict get $endpoint_class $pin] 1]} {
      dict set endpoint_class $pin [list $class $slack]
    }
    if {$worst eq "" || $slack < $worst_slack} {
      set worst       [list $class $launch $capture]
      set worst_slack $slack
    }
  }
  lassign $worst class launch capture
  dict set buffer_class $name $class
  if {[dict size $kinds] > 1} {
    incr mixed
  }
  if {$launch ne "" && $capture ne "" && $launch ne $capture} {
    dict incr pair_buffers [list $launch $capture]
  }
}

set buffer_count   [dict create]
set endpoint_count [dict create]
foreach class $classes {
  dict set buffer_count $class 0
  dict set endpoint_count $class 0
}
dict for {name class} $buffer_class {
  dict incr buffer_count $class
}
dict for {pin entry} $endpoint_class {
  dict incr endpoint_count [lindex $entry 0]
}

puts "buffer chains: [dict size $chain_paths], of which $through_logic reach logic inputs"
puts "buffers whose hold paths fall in more than one class: $mixed"
puts ""
puts [format "%-32s %8s %7s %10s" class buffers share endpoints]
foreach class $classes {
  puts [format "%-32s %8d %6.1f%% %10d" $class [dict get $buffer_count $class] \
          [expr {100.0 * [dict get $buffer_count $class] / [llength $hold_buffers]}] \
          [dict get $endpoint_count $class]]
}
puts [format "%-32s %8d %7s %10d" total [dict size $buffer_class] "" [dict size $endpoint_class]]

puts ""
puts "Branch pairs by hold buffers, launch and capture on different branches"
puts [format "%-48s %-48s %8s" launch capture buffers]
set ranked [lsort -integer -decreasing -index 1 [lmap {pair count} $pair_buffers {list $pair $count}]]
foreach entry [lrange $ranked 0 9] {
  lassign $entry pair count
  puts [format "%-48s %-48s %8d" [branch_label [lindex $pair 0]] [branch_label [lindex $pair 1]] $count]
}
if {![llength $ranked]} {
  fail "empty section: no hold buffer between two branches"
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

puts ""
foreach class $classes {
  puts [format "summary: %-32s %6d buffers %6.1f%% %6d endpoints" $class [dict get $buffer_count $class] \
          [expr {100.0 * [dict get $buffer_count $class] / [llength $hold_buffers]}] \
          [dict get $endpoint_count $class]]
}
puts [format "summary: %-32s %6d buffers" total [llength $hold_buffers]]
puts "runtime: [expr {[clock seconds] - $started}] s"
puts "HOLD CLASSES PASS"

# ==============================================================================
# check_views.tcl: hand-off views read back against the database
# ==============================================================================

# Usage: openroad -exit -no_init scripts/check_views.tcl
#   env DATABASE   database the views were written from (required)
#   env VIEWS_DIR  folder of the views (required)
#   env SLOW_LIB_FILES, TC_NLDM_LIB_FILES, FAST_LIB_FILES, ADDITIONAL_LIBS,
#       PYTHON_EXE  as the flow sets them

set design    muskrat_tf
set directory $::env(VIEWS_DIR)
set corners   {slow typical fast}
set modes     {func shift}
set failures  0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL: $message"
}

# Clock ports, and the arcs that the functional timing view has no reason to
# hold, with the reason for each
set clock_ports {clk pclk}
set exempt      [dict create]
set reasons     {}
proc exempt {label ports roles reason} {
  foreach port $ports {
    dict set ::exempt $port $roles
  }
  lappend ::reasons "[join $roles " and "] of $label, $reason"
}

exempt "rst_n and presetn" {rst_n presetn} hold "asynchronous resets, bounded by a maximum delay with hold false"
exempt scan_en scan_en {setup hold} "held at 0 by case analysis in the functional mode"

set zero_bits {}
for {set bit 169} {$bit <= 191} {incr bit} {
  lappend zero_bits "trk_out_tdata\[$bit\]"
}
exempt "trk_out_tdata\[191:169\]" $zero_bits {{Reg Clk to Q}} "tied to zero, as the track output word leaves them"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

set files [list $design.gds $design.lef $design.v]
foreach corner $corners {
  lappend files ${design}_$corner.lib ${design}_$corner.spef
}
foreach mode $modes {
  lappend files ${design}_$mode.sdc
}
set present {}
foreach name $files {
  if {[file isfile $directory/$name] && [file size $directory/$name] > 0} {
    lappend present $name
  } else {
    fail "$name missing or empty in $directory"
  }
}
proc present {name} {
  return [expr {$name in $::present}]
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_left   [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# name -> direction, for the signal ports and for every port
set signals  [dict create]
set pins     [dict create]
set supplies {}
foreach bterm [$block getBTerms] {
  set direction [string tolower [$bterm getIoType]]
  dict set pins [$bterm getName] $direction
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  } else {
    dict set signals [$bterm getName] $direction
  }
}
puts [format "database: %s, %d ports (%d signal), die %.3f x %.3f um" \
        [$block getName] [dict size $pins] [dict size $signals] $die_width $die_height]

foreach port [concat $clock_ports [dict keys $exempt]] {
  if {![dict exists $signals $port]} {
    fail "listed port $port is not a port of the database"
  }
}

# Names found against names expected, each difference reported once. The
# direction of a supply port is not compared.
proc compare_ports {view expected found} {
  foreach name [lsort [dict keys $expected]] {
    if {![dict exists $found $name]} {
      fail "$view: port $name missing"
    } elseif {$name in $::supplies} {
    } elseif {[dict get $found $name] ne [dict get $expected $name]} {
      fail "$view: port $name is [dict get $found $name], database has [dict get $expected $name]"
    }
  }
  foreach name [lsort [dict keys $found]] {
    if {![dict exists $expected $name]} {
      fail "$view: port $name is not in the database"
    }
  }
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if {[present $design.lef]} {
  if {[catch {read_lef -library $directory/$design.lef} message]} {
    fail "$design.lef not read: $message"
  } elseif {[set master [[ord::get_db] findMaster $design]] eq "NULL"} {
    fail "$design.lef has no macro $design"
  } else {
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {abs($width - $die_width) > 1e-3 || abs($height - $die_height) > 1e-3} {
      fail [format "$design.lef: size %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
    }
    set found [dict create]
    foreach mterm [$master getMTerms] {
      dict set found [$mterm getName] [string tolower [$mterm getIoType]]
      if {![llength [$mterm getMPins]]} {
        fail "$design.lef: pin [$mterm getName] has no shape"
      }
    }
    compare_ports $design.lef $pins $found
    puts [format "$design.lef: macro %.3f x %.3f um, %d pins" $width $height [dict size $found]]
  }
}

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# Every signal port is a pin of the cell. Each input but the clocks has setup
# and hold arcs from a clock, and each output a clock-to-output arc.
proc port_bits {port} {
  set bits {}
  if {[$port has_members]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend bits [$members next]
    }
    $members finish
  } else {
    lappend bits $port
  }
  return $bits
}

set timing_views {}
foreach corner $corners {
  set view ${design}_$corner.lib
  if {![present $view]} continue
  if {[catch {read_liberty $directory/$view} message]} {
    fail "$view not read: $message"
    continue
  }
  set library [sta::find_liberty ${design}_$corner]
  if {$library eq "NULL" || [set cell [$library find_liberty_cell $design]] eq "NULL"} {
    fail "$view has no library ${design}_$corner with cell $design"
    continue
  }
  lappend timing_views $corner

  set found [dict create]
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    foreach bit [port_bits $port] {
      dict set found [$bit bus_name] [sta::liberty_port_direction $bit]
    }
  }
  $ports finish
  compare_ports $view $pins $found

  set arcs [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    if {$from eq "NULL" || [$from bus_name] ni $clock_ports} continue
    set role [$arc_set role]
    foreach bit [port_bits [$arc_set to]] {
      dict lappend arcs [$bit bus_name] $role
    }
  }

  set checked 0
  dict for {name direction} $signals {
    if {$name in $clock_ports || ![dict exists $found $name]} continue
    set roles [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    if {$direction eq "input"} {
      set needed {setup hold}
    } else {
      set needed {{Reg Clk to Q}}
    }
    set skipped [expr {[dict exists $exempt $name] ? [dict get $exempt $name] : {}}]
    foreach role $needed {
      if {$role ni $skipped && $role ni $roles} {
        fail "$view: $direction $name has no $role arc from a clock"
      }
    }
    incr checked
  }
  puts "$view: [dict size $found] pins, $checked checked for clock arcs"
}

foreach reason $reasons {
  puts "not checked: $reason"
}

# Clock-to-output at the smallest load, from the text. A view written with
# several corners loaded takes the slow corner's values, so the typical and
# fast views must each come in below the slow one.
proc clock_to_output {file} {
  set delays [dict create]
  set pin  ""
  set type ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\s*\(} $line]} {
      set type ""
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {$type eq "rising_edge" && [regexp {^\s*cell_rise} $line]} {
      gets $channel line
      if {![regexp {values\("\s*([-0-9.eE+]+)} $line -> value]} {
        gets $channel line
        regexp {values\("\s*([-0-9.eE+]+)} $line -> value
      }
      dict set delays $pin $value
    }
  }
  close $channel
  return $delays
}

set delays [dict create]
foreach corner $timing_views {
  dict set delays $corner [clock_to_output $directory/${design}_$corner.lib]
}
if {[dict exists $delays slow]} {
  set compared 0
  dict for {name late} [dict get $delays slow] {
    foreach corner [lrange $timing_views 1 end] {
      if {![dict exists $delays $corner $name]} {
        fail "${design}_$corner.lib: no clock-to-output of $name to compare"
      } elseif {[set early [dict get $delays $corner $name]] >= $late} {
        fail "${design}_$corner.lib: clock-to-output of $name is $early ps, slow has $late ps"
      }
    }
    incr compared
  }
  if {!$compared} {
    fail "no clock-to-output found in ${design}_slow.lib"
  }
  puts "clock-to-output of $compared outputs compared with the slow view"
}

# ------------------------------------------------------------------------------
# Netlist, parasitics and constraints in OpenSTA
# ------------------------------------------------------------------------------

# One OpenSTA session a corner reads the netlist and that corner's SPEF. Each
# mode's SDC is read in one of them, since a second SDC in one session
# would replace delays that have a reference pin.
set libraries [dict create \
  slow    $::env(SLOW_LIB_FILES) \
  typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  fast    $::env(FAST_LIB_FILES)]
set sessions {slow func typical shift fast {}}

set netlist_read 0
foreach {corner mode} $sessions {
  if {![present $design.v]} break
  set script [file tempfile script_name check_views.tcl]
  foreach library [dict get $libraries $corner] {
    puts $script "read_liberty $library"
  }
  puts $script "read_verilog $directory/$design.v"
  puts $script "link_design $design"
  puts $script {puts "STEP netlist"}
  puts $script {foreach port [get_ports *] { puts "PORT [get_full_name $port] [sta::port_direction $port]" }}
  if {[present ${design}_$corner.spef]} {
    puts $script {puts "STEP spef"}
    puts $script "read_spef $directory/${design}_$corner.spef"
  }
  if {$mode ne "" && [present ${design}_$mode.sdc]} {
    puts $script {puts "STEP sdc"}
    puts $script "read_sdc $directory/${design}_$mode.sdc"
    puts $script {set names {}}
    puts $script {foreach clock [all_clocks] { lappend names [get_name $clock] }}
    puts $script {puts "CLOCKS [lsort $names]"}
  }
  puts $script {puts "STEP done"}
  close $script

  set status [catch {exec sta -no_init -no_splash -exit $script_name 2>@1} output]
  file delete $script_name

  set step      ""
  set found     [dict create]
  set clocks    {}
  set completed 0
  foreach line [split $output "\n"] {
    if {[regexp {^STEP (\S+)} $line -> step]} {
      if {$step eq "done"} {
        set completed 1
      }
    } elseif {[regexp {^PORT (\S+) (\S+)} $line -> name direction]} {
      dict set found $name $direction
    } elseif {[regexp {^CLOCKS (.*)} $line -> clocks]} {
    } elseif {[regexp {^(Warning|Error)} $line] && $step in {spef sdc}} {
      fail "$corner session, $step: $line"
    }
  }
  if {$status || !$completed} {
    set errors [regexp -all -inline -line {^Error.*$} $output]
    if {![llength $errors]} {
      set errors [lrange [split $output \n] end-2 end]
    }
    fail "OpenSTA session for $corner stopped after step '$step': [lindex $errors 0]"
    continue
  }
  if {!$netlist_read} {
    compare_ports $design.v $signals $found
    puts "$design.v: [dict size $found] ports"
    set netlist_read 1
  }
  if {[present ${design}_$corner.spef]} {
    puts "${design}_$corner.spef: read"
  }
  if {$mode ne "" && [present ${design}_$mode.sdc]} {
    if {$clocks ne [lsort $clock_ports]} {
      fail "${design}_$mode.sdc defines clocks '$clocks', expected '[lsort $clock_ports]'"
    }
    puts "${design}_$mode.sdc: read, clocks $clocks"
  }
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The GDS has one top cell, named after the design, within the die.
if {[present $design.gds]} {
  set reader {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    box = cell.dbbox()
    print("TOP", cell.name, box.left, box.bottom, box.right, box.top)
}
  if {[catch {exec $::env(PYTHON_EXE) -c $reader $directory/$design.gds 2>@1} output]} {
    fail "$design.gds not read: [lrange [split $output \n] end-3 end]"
  } else {
    set tops [regexp -all -inline -line {^TOP .*$} $output]
    if {[llength $tops] != 1} {
      fail "$design.gds has [llength $tops] top cells"
    } else {
      lassign [lindex $tops 0] - name left bottom right top
      if {$name ne $design} {
        fail "$design.gds: top cell $name"
      }
      if {$left < $die_left - 1e-3 || $bottom < $die_bottom - 1e-3 ||
          $right > $die_left + $die_width + 1e-3 || $top > $die_bottom + $die_height + 1e-3} {
        fail "$design.gds: extent $left $bottom $right $top outside the die"
      }
      puts [format "$design.gds: top cell %s, extent %.3f x %.3f um" $name [expr {$right - $left}] [expr {$top - $bottom}]]
    }
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "VIEWS CHECK FAIL ($failures)"
  exit 1
}
puts "VIEWS CHECK PASS"

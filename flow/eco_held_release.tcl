# ==============================================================================
# eco_held_release.tcl: free the held nets that a round's markers name
# ==============================================================================

# Runs between two routes of a held-wire round. ECO_RELEASE_FROM names a
# marker list: the router's report of the last route (flow/eco_crop_route.tcl,
# markers left after its last iteration, which it may not remove itself,
# since it may not rip up held wiring) or the round's check log (its "new
# marker" lines: the router does not see Corner Spacing against held wiring,
# and the check of run r19's 8 ps trial found 13 such markers). Each signal
# net named in a marker that still has its wire in STEM_edit.odb loses it
# and keeps its stored guides, so that the next route routes it again
# together with the round's own nets named in markers; the round's nets
# that no marker names keep the wires of the last pass (STEM_wires.tcl),
# which are written into the database, so that the next pass routes the
# nets of the markers alone. STEM_edit.odb is written again in place. A marker that names no held net (a new net against a cell's pin or
# blockage) frees nothing. A marker that names only the round's own nets
# frees no held net, but those nets are routed again in the next pass with
# every other net of the round held: in the trial with held nets of type
# FIXED (run r24), the round's check found a same-net spacing fault on M3
# between two via enclosures of one new net, which the router had not
# reported. If the markers name no net at all, the step fails, since
# another route would meet the same markers.

source [file join [file dirname [info script]] wire_steps.tcl]

set stem $::env(ECO_HELD_STEM)
read_db $::env(RESULTS_DIR)/${stem}_edit.odb
set block [ord::get_db_block]
set start [clock seconds]

set source $::env(ECO_RELEASE_FROM)
if {![file exists $source]} {
  error "eco_held_release: $source is missing"
}
set stream [open $source]
set text [read $stream]
close $stream

# Marker sources: "srcs:" lines of a router report, "new marker" lines of a
# check log
if {[string match *.rpt $source]} {
  set lines [regexp -all -inline -line {^\s*srcs:.*$} $text]
} else {
  set lines [regexp -all -inline -line {^Check: new marker .*$} $text]
}
set markers [llength $lines]
if {$markers == 0} {
  error "eco_held_release: no markers in $source"
}

# Names as the markers write them, and without their escapes
set names [dict create]
set plain [dict create]
foreach line $lines {
  foreach {match name} [regexp -all -inline {net:([^\s\}]+)} $line] {
    dict set names $name 1
    dict set plain [string map {\\ {}} $name] 1
  }
}

# Nets routed by the last pass that no marker names keep their new wires:
# they are written into STEM_edit.odb, so that the next pass holds them
# and routes only the nets of the markers.
set kept 0
set unprobed {}
set wires $::env(RESULTS_DIR)/${stem}_wires.tcl
if {![file exists $wires]} {
  error "eco_held_release: $wires is missing"
}
set stream [open $wires]
while {[gets $stream line] >= 0} {
  lassign $line name steps
  if {[dict exists $plain [string map {\\ {}} $name]]} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "eco_held_release: routed net $name is missing or already wired"
  }
  wire_encode $net $steps
  lappend unprobed $name
  incr kept
}
close $stream
puts "ECO held release: $kept nets routed by the last pass that no marker names keep their wires"

# They are listed for the next probe (flow/eco_probe.tcl), since a pass
# that left router markers was not probed.
set stream [open $::env(RESULTS_DIR)/${stem}_unprobed.txt a]
foreach name $unprobed {
  puts $stream $name
}
close $stream

set released 0
set clocks   0
set routed   0
set unguided 0
dict for {name flag} $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "eco_held_release: net $name of a marker is not in the database"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr routed
    continue
  }
  odb::dbWire_destroy $wire
  incr released
  if {[llength [$net getGuides]] == 0} {
    incr unguided
    puts "ECO held release: [$net getName] has no stored guides"
  }
  if {[$net getSigType] eq "CLOCK"} {
    incr clocks
    puts "ECO held release: clock net [$net getName] freed"
  }
}
puts "ECO held release: $markers markers in [file tail $source] name [dict size $names] nets:\
 $released held nets freed ($clocks clock nets), $routed already routed by the round"
if {$released == 0 && $routed == 0} {
  error "eco_held_release: the markers name no net"
}
if {$unguided} {
  error "eco_held_release: $unguided freed nets have no guides"
}

write_db $::env(RESULTS_DIR)/${stem}_edit.odb
puts [format "ECO held release: took %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]
puts "ECO held release complete"

# ==============================================================================
# vt_share.tcl: share of standard cells by threshold voltage
# ==============================================================================

# Usage: openroad -exit -no_init scripts/vt_share.tcl   (env DATABASE, LIMIT_PCT)
# Counts every standard cell but taps, end caps and fill, and fails when the
# SLVT share exceeds the limit.

read_db $::env(DATABASE)
set limit [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 35.0}]

array set count {SL 0 L 0 R 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    incr count($flavour)
  } else {
    incr count(other)
  }
}

set total [expr {$count(SL) + $count(L) + $count(R) + $count(other)}]
if {$total == 0} {
  puts "VT SHARE FAIL: no standard cells found"
  exit 1
}
set share [expr {100.0 * $count(SL) / $total}]
puts [format "cells %d: SLVT %d, LVT %d, RVT %d, other %d" $total $count(SL) $count(L) $count(R) $count(other)]
puts [format "SLVT share %.2f%% (limit %.1f%%)" $share $limit]
if {$share > $limit} {
  puts "VT SHARE FAIL"
  exit 1
}
puts "VT SHARE PASS"

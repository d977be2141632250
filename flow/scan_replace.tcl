# ==============================================================================
# scan_replace.tcl: swap every DFFHQN flop for its SDFH twin
# ==============================================================================

# OpenROAD's scan_replace fails on this kit, so the swap is done on the
# database. DFFHQNxN and SDFHxN both drive QN = !D, so the function is kept.
# The asynchronous reset flops of the reset synchronizers have no scan twin
# and stay as they are.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> drive library]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_${library}]
  if {$twin eq "NULL"} {
    error "scan_replace: no SDFHx${drive}_${library} for [$inst getName]"
  }

  set name   [$inst getName]
  set data   [[$inst findITerm D] getNet]
  set clock  [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_QN"]
  }

  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm D]   connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm QN]  connect $output
  [$flop findITerm SE]  connect $scan_enable

  # Until the chains are stitched after global placement, each flop shifts
  # its own output, so that no scan input is left floating.
  [$flop findITerm SI]  connect $output
  incr swapped
}

puts "Scan replacement: $swapped flops swapped to SDFH"

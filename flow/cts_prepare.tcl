# ==============================================================================
# cts_prepare.tcl: clock wire RC and SRAM clock pins
# ==============================================================================

# The platform estimates clock wires at 51 ohm/um, well above the 19 of M5
# that the trunks are routed on, and the tree builder would then insert too
# many levels.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, balanced apart from the
# registers, so that the SRAMs are clocked well before their registers. The
# pins are taken off here and hung on the register tree once it is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts_prepare: [$inst getName] has no clock"
  }
  lappend ::sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clocks]"

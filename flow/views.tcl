# ==============================================================================
# views.tcl: hand-off views of one corner or mode
# ==============================================================================

# One session a corner (env VIEW_CORNER), because with several corners loaded
# the fast timing view takes the slow corner's clock-to-output. The slow
# session also writes the corner-free views. A session with env VIEW_MODE
# shift writes only the shift mode's constraints.

set corner    $::env(VIEW_CORNER)
set mode      [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set directory $::env(VIEWS_DIR)
set design    $::env(DESIGN_NAME)
set first     [expr {$corner eq "slow" && $mode eq "func"}]

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------

switch $corner {
  slow    { set libraries $::env(SLOW_LIB_FILES) }
  fast    { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "views: unknown corner '$corner'" }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(DATABASE)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one extraction rule set, so the three SPEF files hold the same
# extraction under the name of each corner. It is run once, in the first
# session. An unrouted database gives no extracted parasitics, so a test run
# on one (env VIEW_PARASITICS placement) writes placement estimates instead.
set corners {slow typical fast}
if {$first} {
  file mkdir $directory
  set spef $directory/${design}_slow.spef
  if {[info exists ::env(VIEW_PARASITICS)] && $::env(VIEW_PARASITICS) eq "placement"} {
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement -spef_file $spef
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  foreach other [lrange $corners 1 end] {
    file copy -force $spef $directory/${design}_$other.spef
  }
}
read_spef $directory/${design}_$corner.spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival once the tree is
# built. write_timing_model counts the driving cell of the clock port into
# every arc, so the driving cells are held back until the timing view is
# written. The calls are caught whatever their layout in the SDC, and are
# made again for the mode's written constraints.
switch $mode {
  func    { set sdc $::env(REPAIR_SDC_FILE) }
  shift   { set sdc $::env(SHIFT_SDC_FILE) }
  default { error "views: unknown mode '$mode'" }
}
set ::clock_tree_built 1
set ::driving_cells {}
rename set_driving_cell sdc_driving_cell
proc set_driving_cell {args} {
  lappend ::driving_cells $args
}
source $sdc
rename set_driving_cell {}
rename sdc_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

if {$mode eq "func"} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $directory/${design}_$corner.lib
}

if {$first} {
  write_abstract_lef -bloat_occupied_layers $directory/$design.lef
}

if {$corner eq "slow"} {
  foreach arguments $::driving_cells {
    set_driving_cell {*}$arguments
  }
  write_sdc -no_timestamp $directory/${design}_$mode.sdc
}

puts "Views complete: $corner $mode"

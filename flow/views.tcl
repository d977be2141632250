# ==============================================================================
# views.tcl: abstract, timing views and parasitics for the top
# ==============================================================================

# One session a corner (env VIEW_CORNER: slow, typical or fast). With several
# corners loaded, a view takes the slow corner's clock-to-output. The session
# of the first corner also extracts and writes the corner-free views.

set corner    $::env(VIEW_CORNER)
set directory $::env(VIEWS_DIR)
set design    $::env(DESIGN_NAME)
set spef      $directory/$design.spef
set first     [expr {$corner eq "slow"}]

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

if {$first} {
  file mkdir $directory
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# write_timing_model counts the driving cell of the clock port into every
# arc, so the driving cells are held back until the timing view is written.
set ::clock_tree_built 1
set ::driving_cells {}
rename set_driving_cell sdc_driving_cell
proc set_driving_cell {args} {
  lappend ::driving_cells $args
}
source $::env(REPAIR_SDC_FILE)
rename set_driving_cell {}
rename sdc_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner -cell_name $design $directory/${design}_$corner.lib

if {$first} {
  write_abstract_lef -bloat_occupied_layers $directory/$design.lef
  foreach arguments $::driving_cells {
    set_driving_cell {*}$arguments
  }
  write_sdc -no_timestamp $directory/$design.sdc
}

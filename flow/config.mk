# ==============================================================================
# config.mk: ORFS settings for muskrat_tf
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME        = muskrat_tf
export PLATFORM           = asap7

export VERILOG_FILES      = $(sort $(wildcard rtl/*.sv))
export SDC_FILE           = constraints/func.sdc

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                            $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export NUM_CORES          = 4

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# LVT gives the flops and clock buffers. SLVT is allowed up to 35% of cells.
export ASAP7_USE_VT       = LVT SLVT

export CORNER             = WC
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1039.5

# The stock full and half adder map and the generic ABC pass give slow
# arithmetic on this kit, so both are skipped and ABC maps straight to cells.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

include flow/outline.mk

# Macros and pins are placed as the floorplan is made. With every macro
# locked, the macro placer of the next step leaves them as they are.
export FOOTPRINT_TCL      = flow/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl
export MACRO_ROWS_HALO_X  = 0.5
export MACRO_ROWS_HALO_Y  = 0.54
export PDN_TCL            = flow/pdn.tcl

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/place_connect.tcl
include flow/place.mk

# ==============================================================================
# backend.mk: ORFS settings from clock tree to final
# ==============================================================================

# These settings are kept apart from config.mk, so that changing them does
# not invalidate synthesis, floorplan and placement.
include flow/config.mk

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = flow/cts_prepare.tcl

# Timing repair after the tree is done by POST_CTS_TCL, once the SDC has been
# read again against the built tree. SDC_FILE is unset by that stage.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/cts_repair.tcl
export REPAIR_SDC_FILE       := $(SDC_FILE)

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Each stage prints its own timing summary, and the full metrics reports take
# minutes a stage at this size.
export SKIP_REPORT_METRICS    = 1

export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 5

# Hold margin of the repair on global-route parasitics. In run r10 the worst
# fast-corner hold moved from +4.5 ps at global route to -24.3 ps extracted,
# on the SRAM write enables, which the SRAM clock lead of flow/cts_repair.tcl
# now covers. A margin of 15 ps put 4,981 endpoints under repair in run r13,
# at one endpoint and two buffers an iteration, and was stopped after 1,065
# buffers. The remainder is repaired on extracted parasitics by the ECO
# stage, and its correlation table (flow/correlation.tcl) sets this margin.
export GRT_HOLD_SLACK_MARGIN  = 5

# Run r10 left two pins over their capacitance limit after routing (25.22 fF
# against 23.04 at the fast corner): repair works to 20% inside the limits.
export CAP_MARGIN             = 20
export SLEW_MARGIN            = 10

# The repair after global routing spent over ten minutes on the scan enable
# net alone. Timing after routing is repaired by the ECO stage on the routed
# database instead.
export SKIP_INCREMENTAL_REPAIR = 1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The platform sets layer capacity at floorplan, and it is stored in the
# database, so the change for routing is made just before global route.
export PRE_GLOBAL_ROUTE_TCL   = flow/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL  = flow/grt_repair.tcl

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ------------------------------------------------------------------------------
# Final
# ------------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL  = flow/final_timing.tcl

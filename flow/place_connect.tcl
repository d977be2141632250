# ==============================================================================
# place_connect.tcl: supply pins of the cells that placement added
# ==============================================================================

# Repair during placement adds buffers whose supply pins are left on no
# net until the final stage, so the placed database is connected here.
global_connect

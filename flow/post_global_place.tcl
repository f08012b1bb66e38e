# After global placement (POST_GLOBAL_PLACE_TCL)

source $::env(FLOW_DIR)/spares.tcl

# The spares' new nets leave the estimated parasitics stale, and the timing-
# driven spread stops on that (EST-0104).
estimate_parasitics -placement

source $::env(FLOW_DIR)/gate_room.tcl

# Spares once more, where the spread moved a unit's registers away from them
source $::env(FLOW_DIR)/spares.tcl

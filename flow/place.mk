# Placement settings

export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# Room for the B stepping: a square of the gate's area over GATE_DENSITY,
# capped by a partial blockage after global placement. The placer fills it
# to about PLACE_DENSITY times GATE_ROOM_DENSITY (percent), 36% here.
export GATE_DENSITY = 0.45
export GATE_ROOM_DENSITY = 60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/gate_room.tcl

export PRE_RESIZE_TCL = $(FLOW_DIR)/read_registers.tcl
# Inputs tied to one constant share a tie cell in groups of up to this many
# neighbours, the kit's fanout limit.
export TIE_FANOUT = 8
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/ties.tcl

# Setup repair after detailed placement: buffering moves for at most this
# many iterations, then sizing alone.
export PLACE_REPAIR_ITERATIONS = 500
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

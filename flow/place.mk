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

# Spare cells: a lattice of clusters SPARE_PITCH (um) apart, and more near
# each control unit until every bin of SPARE_BIN (um) that holds at least
# SPARE_BIN_SHARE percent of its cells sees SPARE_NEAR_CLUSTERS within
# SPARE_REACH (um). Seven clusters hold a change of the B stepping's size
# (14 flops, 14 multiplexers, about 70 other gates). The reach is 20 um
# inside the 200 um that the spare report judges, since a cluster's cells
# lie up to 15 um from its centre and legalization moves registers.
export SPARE_PITCH = 180
export SPARE_REACH = 180
export SPARE_NEAR_CLUSTERS = 7
export SPARE_BIN = 100
export SPARE_BIN_SHARE = 5
export SPARE_SPACING = 40
export SPARE_UNITS = u_gate u_output u_input u_ramp_buffer
# The ramp buffer's data banks lie along the SRAM pin rows; its control is
# the rest of its registers.
export SPARE_DATA_BANKS = stage_data_q read_data even_q odd_q sample_q
export CLOCK_PORT = clk
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl

export PRE_RESIZE_TCL = $(FLOW_DIR)/read_registers.tcl
# Inputs tied to one constant share a tie cell in groups of up to this many
# neighbours, the kit's fanout limit.
export TIE_FANOUT = 8
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/ties.tcl

# Setup repair after detailed placement: buffering moves for at most this
# many iterations, then sizing alone.
export PLACE_REPAIR_ITERATIONS = 500
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# Floorplan settings

# Outline
# Fixed at RTL freeze from the 53% start at 1.6:1 (doc/plan.rst), so that a
# later synthesis change moves no macro, pin or strap. The floorplan reports
# the start that the synthesized area gives against these figures.
export START_UTILIZATION = 0.53
export OUTLINE_ASPECT = 1.6
export CORE_WIDTH = 2130.72
export CORE_HEIGHT = 1330.56
export CORE_MARGIN = 10
export SLICE_CHANNEL = 150
export SLICE_GAP = 10

# SRAM halo across and along, in um. Rows are cut this far around each macro,
# and the read registers sit just outside it.
export SRAM_HALO = 10 15

# Partial blockage over each slice channel, in percent of the area left to
# cells. The placer then fills a channel to about PLACE_DENSITY times this.
export CHANNEL_DENSITY = 75

export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/jalousie.pins
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/blockages.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/routing_layers.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ABC inserts about one buffer per logic cell here, and the resizer rebuilds
# the buffering from placement anyway.
export REMOVE_ABC_BUFFERS = 1

# Settings of the functional ECO on the routed database

include $(dir $(lastword $(MAKEFILE_LIST)))repair.mk

# New flops take the base's scan flop, and a flop that finds no room on its
# gated clock's leaves keeps the gate's enable in a hold mux.
export ECO_FLOP = sg13g2_sdfrbpq_1
export ECO_HOLD_MUX = sg13g2_mux2_1
export ECO_TIE = sg13g2_tiehi

# Fanout limit of a clock leaf and of a shared tie cell, and how far (um) a
# new flop may stand from the centre of its leaf's registers
export ECO_LEAF_SINKS = 8
export ECO_LEAF_REACH = 30
export ECO_TIE_LOADS = 8

# A free spare flop this close (um, Manhattan) to a new flop's place is
# used in its stead
export ECO_SPARE_FLOP_REACH = 120

# Cells added plus moved, which the ECO keeps within
export ECO_CELL_BUDGET = 150

# Wire capacitance (pF/um) of new and changed nets until they are routed:
# Metal3's with the slow corner's 12% and some detour
export ECO_WIRE_CAP = 0.00022

# C stepping: an AND2 spare further than this (um) from where it is needed
# gives way to a NAND2 and an inverter nearer by
export ECO_SPARE_REACH = 150

# C stepping: a spare flop joins a gated leaf whose registers' centre lies
# within this (um), about 15 fF of clock wire
export ECO_LEAF_JOIN_REACH = 80

# C stepping: copies of a read net within this much (ns) of its best setup
# slack count as equal, and the nearest is read
export ECO_TAP_SLACK_BAND = 0.1

# C stepping: the touched nets are routed on Metal2 to Metal4 only, the
# north pins' own layer, so that Metal5 and Via4 keep their masks
export ECO_TOP_ROUTING_LAYER = Metal4

# C stepping: a spare whose tie or clock net has a wire above that layer
# counts this much (um) further away, as rerouting that net changes Metal5
export ECO_HIGH_NET_PENALTY = 100

# Clock tree settings

# Each back-end stage reads the settings of the stages before it.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/jalousie.sdc

# Tree
# Leaves of up to eight registers within 150 um of half perimeter, and three
# sinks kept free on the leaves that the B stepping's flops join. Each buffer drives up to eight buffers,
# the kit's fanout limit, and takes the smallest size that keeps its loads'
# slew within CLOCK_SLEW at a leaf and CLOCK_UPPER_SLEW above (ns, slow
# corner, placement estimate). A leaf's limit is about 100 ps at typical,
# against the 150 ps limit on a clock pin, with room for routing detours
# (doc/plan.rst).
export CLOCK_LEAF_SINKS = 8
export CLOCK_LEAF_SPAN = 150
export CLOCK_SPARE_SINKS = 3
export CLOCK_BRANCHES = 8
export CLOCK_LEAF_BUFFER = sg13g2_buf_2
export CLOCK_SLEW = 0.15
export CLOCK_UPPER_SLEW = 0.10

# Clock wire resistance (kohm per um) and capacitance (pF per um) for the
# tree's estimates, from the first routed trial's extraction (flow/cts.tcl)
export CLOCK_WIRE_RC = 0.9e-3 0.10e-3

# Repeaters on clock wires longer than this (um), and the buffer and delay
# (ns, slow corner) of one pad on an early branch
export CLOCK_WIRE_REACH = 350
export CLOCK_PAD_BUFFER = sg13g2_buf_1
export CLOCK_PAD_DELAY = 0.12

# Room for tree cells
# Each tree cell takes the nearest bin (24 sites by 3 rows, about 130 um2)
# of its region with CLOCK_CELL_ROOM um2 free, within CLOCK_ROOM_REACH bins,
# and legalization moves further than CLOCK_MOVE_LIMIT um are reported.
export CLOCK_CELL_ROOM = 20
export CLOCK_ROOM_REACH = 8
export CLOCK_MOVE_LIMIT = 25

# SRAM clocks, in ns ahead of the registers' mean at the slow corner. Each
# macro's buffer joins the ungated tree CLOCK_SRAM_HEIGHT levels above the
# registers, a little more than the lead, and stages of 0.1 to 0.15 ns in
# front of it trim the rest. With the extracted clock wire five levels gave
# only 0.58 to 0.74 ns, which no stage can mend, so the buffers hang a level
# higher. The tolerance is over half a stage, or the
# trimming can swing past it.
export SRAM_CLOCK_LEAD = 0.8
export SRAM_CLOCK_TOLERANCE = 0.08
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export SRAM_CLOCK_STAGE = sg13g2_buf_2
export CLOCK_SRAM_HEIGHT = 6

# Repair after the tree, once the port budgets follow it
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05

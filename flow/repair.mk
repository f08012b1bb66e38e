# Settings of the repair on the routed database

include $(dir $(lastword $(MAKEFILE_LIST)))finish.mk

# Margins (ns) of the repair on the routed database
export REPAIR_HOLD_MARGIN = 0.05
export REPAIR_SETUP_MARGIN = 0.2

# Buffers that the repair puts beside a driver with no stronger size, and
# at a load pin whose slew comes from the wire
export REPAIR_DRIVER_BUFFER = sg13g2_buf_8
export REPAIR_REPEATER = sg13g2_buf_4

# Capacitance margin (percent) for nets that the repair's own routing lengthens
export REPAIR_CAP_MARGIN = 10

# Port registers within this (ns) of the register mean, as the plan keeps
# them, less a margin for the change that routing brings
export PORT_OFFSET_LIMIT = 0.30
export PORT_OFFSET_MARGIN = 0.05

# Delay stages allowed in front of each SRAM clock buffer. With sign-off's
# corner capacitance in the flow, three macros still led the routed register
# mean by 1.0 ns after the eight stages that run 10 allowed.
export REPAIR_SRAM_STAGES = 16

# A new hold cell whose loads lie further than this (um) moves to them
export REPAIR_HOLD_REACH = 200

# After the clock tree (POST_CTS_TCL)

source $::env(FLOW_DIR)/clock_procs.tcl
source $::env(FLOW_DIR)/clock_fanout.tcl
source $::env(FLOW_DIR)/sram_clock.tcl

# Port budgets from the built tree
# The constraints count port delays from the registers' mean arrival, which
# exists only now. ORFS has unset SDC_FILE by this stage.
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max

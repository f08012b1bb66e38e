# The block's constraints with a planted fault for the placement check

source $::env(PROJECT_DIR)/constraints/jalousie.sdc

# A port that does not exist
set_input_delay -clock clk_core -max 1.0 [get_ports s_axis_tkeep*]

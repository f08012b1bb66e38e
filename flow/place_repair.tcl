# Setup repair after detailed placement (POST_DETAIL_PLACE_TCL)

# We repair setup only. Hold waits for the clock tree, which clocks the SRAMs
# about 0.8 ns early and so moves every hold figure at their pins.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp
detailed_placement
optimize_mirroring
utl::info FLW 861 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns -max

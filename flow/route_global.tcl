# Global-route capacity by layer (PRE_GLOBAL_ROUTE_TCL)

# Crowded Metal2 and Metal3 slow detailed routing most, so global routing
# leaves more of them free than of the upper layers. This is set here and not
# in the floorplan's FASTROUTE_TCL, which the placer reads too.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Bounded timing repair
# The stock step repairs setup and hold in one call with no bound. Where a
# late slice tree leaves no room for delay without breaking setup, its hold
# repair kept adding buffers that changed nothing: hold TNS stopped at
# -1.93 ns after about 1,300 buffers, and 650 more changed nothing. We
# replace its helper for this stage, with the hold buffers capped. Global-
# route estimates read setup worse than extraction, so setup is repaired
# only below ROUTE_SETUP_MARGIN.
proc repair_timing_helper {args} {
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -skip_last_gasp -max_iterations $::env(ROUTE_REPAIR_ITERATIONS) -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(ROUTE_HOLD_BUFFER_PERCENT) -verbose
}

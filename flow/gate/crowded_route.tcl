# A route that leaves violations, for the flow gate's failing case: the tile's globally routed stage, routed again
# on M2 to M4 alone for one round of the detailed router
source flow/lib/setup.tcl
restore_stage 5_1_groute
set_routing_layers -signal M2-M4 -clock M2-M4
global_route
detailed_route -output_drc $::env(GATE_CASE_DRC) -droute_end_iter 1 -bottom_routing_layer M2 -top_routing_layer M4

# A global-route trial from the clock-tree database, to judge the layer adjustments without a rebuild.
# It reads 4_1_cts.odb (GRT_TRIAL_ODB), gives M6 and M3 the adjustments GRT_TRIAL_M6 and GRT_TRIAL_M3 on top of the
# flow's 0.25 for M2 to M7 (flow/route_layers.tcl), and routes once as the flow's first global route does.  It
# writes nothing: its log's overflow and tightest-area lines are its result.
read_db $::env(GRT_TRIAL_ODB)
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 $::env(GRT_TRIAL_M6)
set_global_routing_layer_adjustment M3 $::env(GRT_TRIAL_M3)
pin_access
global_route -congestion_iterations 30 -verbose

# Global route of a placed database, without the clock tree, for a quick congestion count

read_db $::env(PLACED_ROUTE_DB)

# The flow's global-route settings: the platform's 25% reserve on the signal layers, M2 to M7
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M2-M7
set_routing_layers -signal M2-M7
global_route -congestion_iterations 30 -congestion_report_file $::env(PLACED_ROUTE_REPORT) -allow_congestion

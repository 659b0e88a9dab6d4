# Routing congestion of the placed top, by a trial global route

read_db $::env(DATABASE)

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT) -verbose

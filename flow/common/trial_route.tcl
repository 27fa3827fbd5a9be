read_db $::env(ROUTE_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_global_routing_layer_adjustment $::env(ROUTE_LAYERS) 0.25
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
global_route -verbose -allow_congestion -congestion_report_file $::env(ROUTE_REPORT)

# Global route of a placed database, to find overflow before the clock tree
read_db $::env(DB)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
set_routing_layers -signal M2-$::env(TOP_LAYER)
global_route -allow_congestion -congestion_report_file $::env(REPORT) -verbose

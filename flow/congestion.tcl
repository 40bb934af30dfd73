source $::env(FLOW_DIR)/load.tcl

# a global route of the placed level, to judge channels and the spine before the clock tree
load_stage place
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file $out/reports/place_congestion.rpt -allow_congestion -verbose

source flow/lib/flow.tcl
flow::load 3_place
source flow/$flow::level/place.tcl

set_global_routing_layer_adjustment M2-M5 $flow::routing_adjustment
global_route -allow_congestion -verbose -congestion_report_file $flow::reports/3_groute_congestion.rpt

estimate_parasitics -global_routing
flow::report 3_groute

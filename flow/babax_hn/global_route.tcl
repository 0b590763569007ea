source flow/lib/flow.tcl
flow::load 3_place
source flow/$flow::level/place.tcl

# the same reserve on M2 to M5 as the library's route; congestion iterations are capped so that
# an overflowing floorplan still ends with its map
set_global_routing_layer_adjustment M2-M5 $flow::routing_adjustment
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(FLOW_GROUTE_OUT)_congestion.rpt

estimate_parasitics -global_routing
flow::report 3_top_groute 20

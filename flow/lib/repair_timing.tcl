source flow/lib/flow.tcl
flow::load 3_4_scan
source flow/$flow::level/place.tcl
estimate_parasitics -placement

repair_timing -setup -setup_margin $flow::setup_margin -max_utilization $flow::max_utilization
detailed_placement
check_placement -verbose

# the placement estimate takes straight wires; across a macro the route goes around it
if {$flow::route_repair} {
  set_global_routing_layer_adjustment $flow::signal_layers $flow::routing_adjustment
  global_route -allow_congestion
  estimate_parasitics -global_routing
  repair_design
  repair_timing -setup -setup_margin $flow::setup_margin -max_utilization $flow::max_utilization
  detailed_placement
  check_placement -verbose
}

estimate_parasitics -placement
flow::save 3_place
flow::report 3_place 20

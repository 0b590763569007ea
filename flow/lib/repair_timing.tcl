source flow/lib/flow.tcl
flow::load 3_4_scan
source flow/$flow::level/place.tcl
estimate_parasitics -placement

repair_timing -setup -setup_margin $flow::setup_margin -max_utilization $flow::max_utilization
detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow::save 3_place
flow::report 3_place 20

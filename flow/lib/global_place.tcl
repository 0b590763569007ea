source flow/lib/flow.tcl
flow::load 2_floorplan
source flow/$flow::level/place.tcl

global_placement -timing_driven {*}$flow::place_options -density $flow::place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
flow::save 3_1_global_place
flow::report 3_1_global_place

source flow/lib/flow.tcl
flow::load 3_2_resize
source flow/$flow::level/place.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
flow::save 3_3_detail_place
flow::report 3_3_detail_place

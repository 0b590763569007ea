source flow/lib/flow.tcl
flow::load 5_1_grt 1

detailed_route -output_drc $flow::reports/5_2_route_drc.rpt \
  -verbose 1 -droute_end_iter 64
flow::save 5_2_route
check_antennas -report_file $flow::reports/5_2_route_antennas.rpt

filler_placement $flow::filler_cells
check_placement -verbose
flow::save 5_2_route

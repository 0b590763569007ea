# the top's first detailed route, with an iteration limit of its own. Its database serves only as
# the ECO stage's extracted starting point: that stage removes every wire and routes the whole top
# again after its timing round (flow/lib/eco_timing.tcl), so no violation of this route reaches the
# final database. In top_start_order this route reached one violation after its 12th and 13th
# iteration (66 and 104 minutes, two calls) and kept that one to the 64th, the shared stage's limit;
# the 49th iteration alone took about three hours. With one violation left, the iterations after
# the first twenty or so route again only the wires round it. The script is the shared one
# (flow/lib/route.tcl) with this limit, kept apart so that the bank's routing stage keeps its key
# and with it the signed-off bank layout.
source flow/lib/flow.tcl
flow::load 5_1_grt 1

detailed_route -output_drc $flow::reports/5_2_route_drc.rpt \
  -verbose 1 -droute_end_iter 24
flow::save 5_2_route
check_antennas -report_file $flow::reports/5_2_route_antennas.rpt

filler_placement $flow::filler_cells
check_placement -verbose
flow::save 5_2_route

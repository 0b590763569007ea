# the top's global-route stage, in place of the shared one (flow/lib/grt.tcl). It differs in
# how the last repair is routed: the shared stage's incremental route ended with GRT-0232 on the
# top (spine_route), since congestion is allowed only when the incremental mode starts with it,
# and after 61 minutes of repair on one thread nothing was saved. Here the incremental route
# starts with congestion allowed, the repaired database is saved before the route ends, and a
# route's end that still fails is followed by a full route of the repaired database.
source flow/lib/flow.tcl
flow::load 4_cts 1
source flow/$flow::level/place.tcl

set_global_routing_layer_adjustment $flow::signal_layers $flow::routing_adjustment
if {[info exists flow::upper_routing_adjustment]} {
  set_global_routing_layer_adjustment {*}$flow::upper_routing_adjustment
}

proc flow::full_route {report} {
  set start [clock seconds]
  global_route -congestion_iterations $flow::route_iterations -verbose {*}$flow::route_options \
    -congestion_report_file $flow::reports/$report.rpt
  utl::info FLW 90 "global route ($report): [expr {[clock seconds] - $start}] s"
}

flow::full_route 5_1_grt_congestion
estimate_parasitics -global_routing
flow::report 5_1_grt_before_repair 20

# the first route's guides and every net's pin box, for the list of detoured nets
write_guides $flow::build/5_1_grt_first.guide
set boxes [open $flow::reports/5_1_grt_first.boxes w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} continue
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  puts $boxes "[$net getName]\t[llength $xs]\t[lindex $xs 0]\t[lindex $ys 0]\t[lindex $xs end]\t[lindex $ys end]"
}
close $boxes

# slew and capacitance on the first route's wires; hold on the placement estimate, since setup
# is not repaired here (flow/babax_hn/setup.tcl) and on the route's parasitics the repair reroutes
# every net it touches
set start [clock seconds]
repair_design
utl::info FLW 91 "design repair on the first route: [expr {[clock seconds] - $start}] s"
estimate_parasitics -placement
flow::repair_hold_paths
detailed_placement
check_placement -verbose
flow::save 5_1_grt_repaired

flow::full_route 5_1_grt_congestion_repair
estimate_parasitics -global_routing
flow::report 5_1_grt_second_route 20

# slew and capacitance once more on the second route's wires; the margins cover the extracted
# wires, which came to 456 ps where the placement estimate saw under 320 ps
global_route -start_incremental {*}$flow::route_options
set start [clock seconds]
repair_design -slew_margin 25 -cap_margin 20
utl::info FLW 92 "design repair on the second route: [expr {[clock seconds] - $start}] s"
detailed_placement
check_placement -verbose
if {[catch {global_route -end_incremental {*}$flow::route_options \
               -congestion_report_file $flow::reports/5_1_grt_congestion_final.rpt} message]} {
  utl::warn FLW 93 "incremental route ended with: $message; routing the repaired database in full"
  flow::full_route 5_1_grt_congestion_final
}

check_placement -verbose
estimate_parasitics -global_routing
flow::save 5_1_grt
flow::report 5_1_grt 20

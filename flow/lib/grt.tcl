source flow/lib/flow.tcl
flow::load 4_cts 1
source flow/$flow::level/place.tcl

set_global_routing_layer_adjustment $flow::signal_layers $flow::routing_adjustment
if {[info exists flow::upper_routing_adjustment]} {
  set_global_routing_layer_adjustment {*}$flow::upper_routing_adjustment
}
global_route -congestion_iterations $flow::route_iterations -verbose {*}$flow::route_options \
  -congestion_report_file $flow::reports/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
flow::report 5_1_grt_before_repair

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

# repair on the first route's parasitics, then route again from scratch: the incremental
# route stopped in hold repair with an edge usage of 65535 (GRT-0228)
if {$flow::grt_repair} {
  repair_design
  if {$flow::repair_setup && $flow::grt_repair_setup} {
    flow::repair_setup_paths
  }
  # without setup repair on the route, hold is repaired on the placement estimate as well: on the
  # route's parasitics repair reroutes every net it touches, and on the top it made no step in
  # 8 minutes on 1,361 endpoints
  if {!$flow::grt_repair_setup} {
    estimate_parasitics -placement
  }
  flow::repair_hold_paths
  if {$flow::repair_setup && $flow::grt_repair_setup} {
    flow::repair_setup_paths -skip_buffer_removal
  }
  detailed_placement
  check_placement -verbose

  global_route -congestion_iterations $flow::route_iterations -verbose {*}$flow::route_options \
    -congestion_report_file $flow::reports/5_1_grt_congestion_repair.rpt

  # slew and capacitance once more on the second route's wires, which the first repair did not
  # see; buffers that this adds are routed incrementally. The margins cover the extracted wires,
  # which came to 456 ps where this estimate saw under 320 ps
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin 25 -cap_margin 20
  detailed_placement
  check_placement -verbose
  global_route -end_incremental {*}$flow::route_options -congestion_report_file $flow::reports/5_1_grt_congestion_final.rpt

  # hold once more on the route's parasitics where the first repair worked on the placement
  # estimate: the top's clock wires left it 45 ps short at FF (top_fold_copies). Hold buffers
  # in incremental mode stopped the router before (GRT-0228), so the route is done again whole
  if {!$flow::grt_repair_setup} {
    estimate_parasitics -global_routing
    flow::repair_hold_paths
    detailed_placement
    check_placement -verbose
    global_route -congestion_iterations $flow::route_iterations -verbose {*}$flow::route_options \
      -congestion_report_file $flow::reports/5_1_grt_congestion_hold.rpt
  }
}
# the kit has no antenna rules and no diode cell; on a congested route the repair also left the
# router without routes, so that the estimate below stopped (EST-0005)
check_placement -verbose

estimate_parasitics -global_routing
flow::save 5_1_grt
flow::report 5_1_grt 20

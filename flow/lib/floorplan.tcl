source flow/lib/flow.tcl

flow::read_libraries
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_verilog $flow::build/1_synth.v
link_design $flow::level
flow::setup

source flow/$flow::level/floorplan.tcl
source flow/$flow::level/pdn.tcl

flow::save 2_floorplan
flow::report 2_floorplan

source flow/lib/flow.tcl
# the constraints are read with the clocks propagated only once the extracted wires are in, as
# sign-off reads them: the port budgets count from the register nearest the mean clock arrival,
# and read before the wires they chose another (top_start_order's final report read +3.0 ps of
# setup and -15.5 ps of hold where sign-off read -11.0 and -4.0 ps)
flow::load $::env(FLOW_PREVIOUS) 0

# the tree builder's scan-enable buffers share their names with their nets, which a netlist
# reader refuses and a SPEF reader mixes up
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
utl::info FLW 61 "$renamed nets renamed apart from instances"

# the database and DEF keep the router's patches, which extraction drops
flow::save 6_final
write_def $flow::build/6_final.def
write_verilog -remove_cells $flow::physical_cells $flow::build/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $flow::platform/rcx_patterns.rules
write_spef $flow::build/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $flow::build/6_final.spef
}
flow::clock_tree_built

flow::report 6_final 20
report_clock_skew -digits 1 > $flow::reports/6_final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow::reports/6_final_electrical.rpt

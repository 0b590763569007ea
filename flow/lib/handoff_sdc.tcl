source flow/lib/flow.tcl
set mode [file rootname [file tail $::env(FLOW_SDC)]]

# the slow corner alone: the flow's fast corner reads the SRAM's typical view under a library name
# of its own, which the written derates would then name
source $flow::platform/liberty_suppressions.tcl
foreach lib $::env(FLOW_SS_LIBS) {
  read_liberty $lib
}
read_db $flow::build/6_final.odb
read_spef $::env(HANDOFF_DIR)/${flow::level}_SS.spef

# read as sign-off reads it on the routed layout: the port budgets take their reference register
# from the built tree, and the file written names that register
set ::clock_tree_built 1
flow::read_constraints
write_sdc -no_timestamp $::env(HANDOFF_DIR)/${flow::level}_$mode.sdc

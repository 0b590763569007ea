# extraction of a routed database in a session of its own: extraction drops the router's patches
# from the database in memory, so the session saves nothing but the parasitics
# (FLOW_EXTRACT_FROM: the stage's database, FLOW_EXTRACT_SPEF: the file written)
source flow/lib/flow.tcl
flow::load $::env(FLOW_EXTRACT_FROM) 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $flow::platform/rcx_patterns.rules
write_spef $::env(FLOW_EXTRACT_SPEF)

source flow/lib/flow.tcl
set handoff $::env(HANDOFF_DIR)

flow::read_libraries
read_db $flow::build/6_final.odb

write_verilog -remove_cells $flow::physical_cells $handoff/$flow::level.v

# the kit's rules hold a single process corner, so every corner's file is this one extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $flow::platform/rcx_patterns.rules
write_spef $handoff/${flow::level}_SS.spef
foreach corner {TT FF} {
  file copy -force $handoff/${flow::level}_SS.spef $handoff/${flow::level}_$corner.spef
}

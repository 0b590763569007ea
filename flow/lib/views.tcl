# one corner a session: with several loaded, the fast view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set cell $::env(VIEW_CELL)

source $::env(FLOW_PLATFORM)/liberty_suppressions.tcl
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# clocks and derates of the level, no driving cells: write_timing_model would count a clock
# driver into every arc, and the level above times its own drivers into these pins
set clock_period 1111
source $::env(VIEW_CLOCKS)
set_load 4 [all_outputs]
set_propagated_clock [all_clocks]

if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(FLOW_PLATFORM)/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name ${cell}_$corner -cell_name $cell $views/${cell}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$cell.lef
}

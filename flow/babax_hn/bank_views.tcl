# one corner a session: with several loaded, the fast view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

source $::env(FLOW_PLATFORM)/liberty_suppressions.tcl
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# clock and derates of the bank, no driving cells: write_timing_model would count a clock
# driver into every arc, and the top times its own drivers into these pins
set clock_period 1111
source constraints/hn_bank/clock.sdc
set_load 4 [all_outputs]
set_propagated_clock [all_clocks]

if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(FLOW_PLATFORM)/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name hn_bank_$corner -cell_name hn_bank $views/hn_bank_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/hn_bank.lef
}

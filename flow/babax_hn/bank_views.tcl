# one corner a session: with several loaded, the fast view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

source $::env(FLOW_PLATFORM)/liberty_suppressions.tcl
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# clock and derates of the bank; drivers on data inputs only, since the top's tree drives clk
set clock_period 1111
source constraints/hn_bank/clock.sdc
set_load 4 [all_outputs]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} { lappend data_inputs $port }
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs

source $::env(FLOW_PLATFORM)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name hn_bank_$corner -cell_name hn_bank $views/hn_bank_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/hn_bank.lef
}

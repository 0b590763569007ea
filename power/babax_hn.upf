upf_version 2.1
set_design_top babax_hn

# domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_SW -elements {g_bank[4].u_bank g_bank[5].u_bank g_bank[6].u_bank g_bank[7].u_bank}

# supplies
# the switch of VDD_SW is not in the home and belongs in the parent's UPF: it opens while
# pwr_sw_off is 1 and reports a good rail on pwr_sw_good
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_SW -function {power VDD_SW} -function {ground VSS}
associate_supply_set SS_TOP -handle PD_TOP.primary
associate_supply_set SS_SW -handle PD_SW.primary

# isolation
# the clamps are plain AND2 and OR2 gates already in the netlist (hn_top_clamp), so these strategies
# describe them and no tool may insert isolation cells. Each bank's enable is a register beside its
# clamps that follows the power controller one cycle late, and it is low whenever scan_mode is 1.
foreach bank {4 5 6 7} {
  set_isolation iso_low_$bank -domain PD_SW -applies_to outputs -clamp_value 0 \
    -elements [list g_bank\[$bank\].u_bank] -isolation_supply_set SS_TOP -location parent \
    -isolation_signal g_bank\[$bank\].g_clamp.u_clamp_high/isolation -isolation_sense high
  set_isolation iso_high_$bank -domain PD_SW -applies_to outputs -clamp_value 1 \
    -elements [list g_bank\[$bank\].u_bank/drained g_bank\[$bank\].u_bank/idle] \
    -isolation_supply_set SS_TOP -location parent \
    -isolation_signal g_bank\[$bank\].g_clamp.u_clamp_high/isolation -isolation_sense high
}

# switch control
# both rails are at the same voltage, so no level shifters
set_port_attributes -ports {pwr_sw_off pwr_sw_good} -receiver_supply SS_TOP -driver_supply SS_TOP

# power states
add_power_state SS_TOP -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_SW -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}
add_power_state PD_SW -state RUN {-logic_expr {SS_SW == ON}} -state SHUTDOWN {-logic_expr {SS_SW == OFF}}

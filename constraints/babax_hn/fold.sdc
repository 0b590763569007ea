set clock_period 1111
source constraints/babax_hn/clocks.sdc

# operation: scan test mode off
set_case_analysis 0 [get_ports scan_mode]
# folded with banks 4 to 7 off: the power controller holds fold and isolation on
set_case_analysis 1 [get_pins {u_power.u_fold_hold/Y u_power.u_isolation_hold/Y}]
# folded: so do the copies of fold beside the port buffers, banks and L2 links
set_case_analysis 1 [get_pins {g_port*.u_fold_hold/Y g_bank*.u_fold_hold/Y g_link*.u_fold_hold/Y}]
# folded: the copies of isolation at the switched banks' clamps hold it too (QN is the inverse)
set_case_analysis 0 [get_pins {g_bank*.g_clamp.u_clamp_high.isolation_reg/QN}]
# operation: no shift, whose timing is the shift mode's
set_case_analysis 0 [get_ports scan_en]

# scan ports carry no data in operation, so the tester budget of shift applies only there
set scan_delay 100
source constraints/babax_hn/ports.sdc

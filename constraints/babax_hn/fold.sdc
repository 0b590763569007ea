set clock_period 1111
source constraints/babax_hn/clocks.sdc

# operation: scan test mode off
set_case_analysis 0 [get_ports scan_mode]
# folded with banks 4 to 7 off: the power controller holds fold and isolation on
set_case_analysis 1 [get_pins {u_power.u_fold_hold/Y u_power.u_isolation_hold/Y}]

source constraints/babax_hn/ports.sdc

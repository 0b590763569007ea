set clock_period 1111
source constraints/babax_hn/clocks.sdc

# operation: scan test mode off
set_case_analysis 0 [get_ports scan_mode]

source constraints/babax_hn/ports.sdc

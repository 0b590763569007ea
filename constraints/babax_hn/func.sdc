set clock_period 1111
source constraints/babax_hn/clocks.sdc

# operation: scan test mode off
set_case_analysis 0 [get_ports scan_mode]
# operation: no shift, whose timing is the shift mode's
set_case_analysis 0 [get_ports scan_en]

source constraints/babax_hn/ports.sdc

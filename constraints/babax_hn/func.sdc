set clock_period 1111
source constraints/babax_hn/clocks.sdc

# operation: scan test mode off
set_case_analysis 0 [get_ports scan_mode]
# operation: no shift, whose timing is the shift mode's
set_case_analysis 0 [get_ports scan_en]

# scan ports carry no data in operation, so the tester budget of shift applies only there
set scan_delay 100
source constraints/babax_hn/ports.sdc

set clock_period 10000
source constraints/hn_bank/clock.sdc

# shift: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source constraints/hn_bank/ports.sdc

set clock_period 10000
source constraints/babax_hn/clocks.sdc

# shift: scan test mode on and every flop takes its scan input
set_case_analysis 1 [get_ports scan_mode]
# shift: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# the tester drives and samples the chains with the response budget
set scan_delay 555
source constraints/babax_hn/ports.sdc

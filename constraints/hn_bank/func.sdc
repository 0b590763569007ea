set clock_period 1111
source constraints/hn_bank/clock.sdc

# functional: scan shift is off, and shift timing is the shift mode's
set_case_analysis 0 [get_ports scan_en]

source constraints/hn_bank/ports.sdc

set clock_period 1111
source constraints/hn_bank/clock.sdc

# folded: lines with line[2] = 1 of the upper bank are held here
set_case_analysis 1 [get_ports fold]

# functional: scan shift is off, and shift timing is the shift mode's
set_case_analysis 0 [get_ports scan_en]

source constraints/hn_bank/ports.sdc

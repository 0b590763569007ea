# negative test input: the functional constraints plus a delay on a port that does not exist
source constraints/hn_bank/func.sdc
set_input_delay -clock clk 100 [get_ports no_such_port]

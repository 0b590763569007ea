# loads and drivers
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# requests: the top's port buffer, arbiter and crossbar take 900 ps of the cycle, and the
# bank has 178 ps from pin to input register; ready and rd_ok steer that arbiter in the same cycle
set requests [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -max 900 $requests
set_input_delay {*}$outside -min 0 $requests
set grants [get_ports {req_ready rd_ok}]
set_output_delay {*}$outside -max 940 $grants
set_output_delay {*}$outside -min 0 $grants

# responses: 555 ps of output delay at the top's edge and about 385 ps of wire and clamp
# to reach it leave the bank 138 ps from its response register
set responses [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$outside -max 940 $responses
set_output_delay {*}$outside -min 0 $responses

# L2: one cycle each way to the link registers in the east strip, mostly wire over the bank rows
set l2_requests [get_ports {l2_req_valid l2_req_data[*]}]
set_output_delay {*}$outside -max 940 $l2_requests
set_output_delay {*}$outside -min 0 $l2_requests
# returns: the link registers' fill and credit reach the bank pins at least 341 ps before the bank's
# own view needs them, at the top's first global route (spine_trial); 800 ps leaves the top 241 ps of
# that and the bank 311 ps, which the hold delay of its fill selects needs at FF (bank_budget)
set l2_returns [get_ports {l2_req_credit l2_fill_valid l2_fill_data[*] l2_hi_req_credit l2_hi_fill_valid l2_hi_fill_data[*]}]
set_input_delay {*}$outside -max 800 $l2_returns
set_input_delay {*}$outside -min 0 $l2_returns

# control and status: the reset tree of the bank takes most of the cycle
set reset [get_ports rst_n]
set_input_delay {*}$outside -max 500 $reset
set_input_delay {*}$outside -min 0 $reset
set controls [get_ports {bank_id[*] fold threshold[*] sweep_start sweep_upper}]
set_input_delay {*}$outside -max 600 $controls
set_input_delay {*}$outside -min 0 $controls
set status [get_ports {drained[*] evt_valid evt_core[*] evt_kind idle init_done sweep_done parity_err}]
set_output_delay {*}$outside -max 900 $status
set_output_delay {*}$outside -min 0 $status

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 900 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

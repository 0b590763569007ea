include = ["signoff/babax_hn.limits.toml", "flow/babax_hn/bumps.toml"]
design = "designs/babax_hn.json"

[files]
synth = "build/babax_hn/1_synth.v"
odb = "build/babax_hn/6_final.odb"
gds = "build/babax_hn/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "hn_bank"
lef = "build/hn_bank/views/hn_bank.lef"
gds = "build/hn_bank/6_final.gds"
lib = { slow = "build/hn_bank/views/hn_bank_SS.lib", typical = "build/hn_bank/views/hn_bank_TT.lib", fast = "build/hn_bank/views/hn_bank_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/babax_hn/func.sdc"]

[[mode]]
name = "fold"
sdc = ["constraints/babax_hn/fold.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/babax_hn/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched in the layout; the RTL ties the top's chain outputs low"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan ports carry data only in shift, where the tester has the response budget; the rail request is a register output
# shift mode keeps the functional budgets of the other ports
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "scan_*"
modes = ["func", "fold"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "pwr_sw_off"
output_ns = [0.0, 0.555]

[[timing.port]]
name = "creq*"
modes = ["shift"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "crsp*"
modes = ["shift"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["pwr_sw_good"]
to = ["u_power.u_good_sync.stage1_reg"]
reason = "the external power switch reports good asynchronously; two stages in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_level_reg", "u_reg_port.request_level_reg"]
reason = "four-phase handshake of the register port: each level crosses through two stages"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.u_stage1", "u_reg_reset_sync.u_stage2"]
reason = "asserted asynchronously at both stages of the reg_clk reset synchroniser, released through them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_stage1", "u_core_reset_sync.u_stage2"]
reason = "asserted asynchronously at both stages of the clk reset synchroniser, released through them"

[[crossing]]
scheme = "qualified"
from = ["access_address[*]_reg", "access_write_data[*]_reg", "access_write_reg"]
reason = "the register access is held in reg_clk from the request level until the acknowledge returns; clk reads it only once the synchronised request level has risen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold[*]_reg"]
to = ["reg_rdata[*]_reg"]
reason = "read data is loaded in clk at the edge that raises the acknowledge level and not again until the host has dropped its request after the acknowledge, which a core reset does not cut; reg_clk loads it only from the synchronised acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["reg_rst_n"]
to = ["u_reg_port.u_ready_sync.stage1_reg"]
reason = "the register port's clk side takes requests only once reg_rst_n, as it arrives, has been seen high through two stages"

[[crossing]]
scheme = "static"
from = ["g_bank[*].u_bank.rsp_data", "g_bank[*].u_bank.l2_req_data"]
reason = "only the reserved bits that the bank ties to 0 appear here (rsp_data 64, 65, 110 and 111, l2_req_data 32, allowed as constant outputs in the bank's configuration): the bank's timing model has no arc from clk to a constant pin, so they read as asynchronous"

include = "signoff/hn_bank.limits.toml"
design = "designs/hn_bank.json"

[files]
synth = "build/hn_bank/1_synth.v"
odb = "build/hn_bank/6_final.odb"
gds = "build/hn_bank/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hn_bank/func.sdc"]

[[mode]]
name = "fold"
sdc = ["constraints/hn_bank/fold.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hn_bank/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched in the layout; the RTL ties the chain outputs low"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "req_*"
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.940]

[[timing.port]]
name = "rd_ok"
output_ns = [0.0, 0.940]

[[timing.port]]
name = "rsp_*"
output_ns = [0.0, 0.940]

# the L2 returns (every l2_ input) get 800 ps from the link register: the top's route delivers them
# 341 ps or more before the bank's view needs them (record hn_bank_budget)
[[timing.port]]
name = "l2_*"
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.940]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.500]

[[timing.port]]
name = "bank_id*"
input_ns = [0.0, 0.600]

[[timing.port]]
name = "fold"
input_ns = [0.0, 0.600]

[[timing.port]]
name = "threshold*"
input_ns = [0.0, 0.600]

[[timing.port]]
name = "sweep_*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.900]

[[timing.port]]
name = "drained*"
output_ns = [0.0, 0.900]

[[timing.port]]
name = "evt_*"
output_ns = [0.0, 0.900]

[[timing.port]]
name = "idle"
output_ns = [0.0, 0.900]

[[timing.port]]
name = "init_done"
output_ns = [0.0, 0.900]

[[timing.port]]
name = "parity_err"
output_ns = [0.0, 0.900]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.900]

# netlist structure
[[allow]]
what = "constant_output"
names = ["rsp_data[64]", "rsp_data[65]", "rsp_data[110]", "rsp_data[111]", "l2_req_data[32]"]
reason = "reserved bits of the response and L2 request formats, and the upper two bits of the response opcode, whose codes 1 to 3 leave them 0; the interface manual fixes all of them"

[[allow]]
what = "unread_input"
names = ["req_data[32]", "req_data[33]"]
reason = "reserved request bits, written as 0 by the cores and ignored by the bank"

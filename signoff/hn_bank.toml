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

[[timing.port]]
name = "l2_*"
input_ns = [0.0, 0.900]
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

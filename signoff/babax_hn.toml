include = "signoff/babax_hn.limits.toml"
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

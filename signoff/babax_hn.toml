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

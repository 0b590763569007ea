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

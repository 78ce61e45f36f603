include = "signoff/mpls_bank.limits.toml"
design = "designs/mpls_bank.json"

[files]
synth = "build/mpls_bank/synth/mpls_bank.v"
def = "build/mpls_bank/final.def"
gds = "build/mpls_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mpls_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpls_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

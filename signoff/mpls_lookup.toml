include = "signoff/mpls_lookup.limits.toml"
design = "designs/mpls_lookup.json"
patience = 4

[files]
synth = "build/mpls_lookup/synth/mpls_lookup.v"
def = "build/mpls_lookup/final.def"
gds = "build/mpls_lookup/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mpls_lookup_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpls_lookup_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "mpls_bank"
lef = "build/mpls_bank/abstract/mpls_bank.lef"
gds = "build/mpls_bank/final.gds"
lib = { slow = "build/mpls_bank/abstract/mpls_bank_slow.lib", fast = "build/mpls_bank/abstract/mpls_bank_fast.lib", typical = "build/mpls_bank/abstract/mpls_bank_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# The reset comes from the chip's reset synchronizer near the north edge
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan ports are static in the functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.010]
output_ns = [0.0, 0.010]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan shift at 10 ns: every port keeps at least the functional budget of 200 ps
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

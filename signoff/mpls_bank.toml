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

# The context maps are in the top's RTL, which the bench around the bank needs
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Port budgets of the bank, from the spine's request and response registers beside each pair
[[timing.port]]
name = ["req_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The spine's registers around a chain's ends and beside the response ports are clocked apart
# from the mean, so the bank keeps that much hold for them (flat timing of layout top-final-j)
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [-0.010, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rsp_*", "scan_out*"]
modes = ["func"]
output_ns = [-0.065, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan shift at 10 ns: every port keeps at least the functional budget
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [-0.010, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rsp_*", "scan_out*"]
modes = ["shift"]
output_ns = [-0.065, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# A bench at the bank's own ports. The design's bench drives the bank through the top, where the
# spine reads a response only with rsp_valid and rsp_hit only for lookups; this one checks every
# response field and the response ports at reset and without a response, which the top's ports
# cannot show. It counts for coverage and mutants, but not with the release bars.
[[extra_bench]]
top = "mpls_bank_tb"
files = ["tb/mpls_model_pkg.sv", "tb/mpls_bank_tb.sv"]
plusargs = ["+test=responses", "+test=errors", "+test=reset"]

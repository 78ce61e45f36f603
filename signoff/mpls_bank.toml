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

# The context maps are in the top's RTL, which the top's bench needs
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

# The top's bench, with the bank where it stands inside the top. It gives the bank the traffic
# of the whole block, and counts for coverage and mutants, but not with the release bars.
[[extra_bench]]
top = "mpls_lookup_tb"
files = [
  "rtl/spine_pkg.sv",
  "rtl/sram_256x32.sv",
  "rtl/spine_reset.sv",
  "rtl/spine_header.sv",
  "rtl/spine_classify.sv",
  "rtl/spine_command.sv",
  "rtl/spine_context_map.sv",
  "rtl/spine_hash.sv",
  "rtl/spine_issue.sv",
  "rtl/spine_bank_port.sv",
  "rtl/spine_gather.sv",
  "rtl/spine_resolver.sv",
  "rtl/spine_output_queue.sv",
  "rtl/spine_admission.sv",
  "rtl/spine_bus_stage.sv",
  "rtl/mpls_lookup.sv",
  "tb/mpls_model_pkg.sv",
  "tb/mpls_bench_pkg.sv",
  "tb/mpls_lookup_tb.sv",
]
plusargs = [
  "+test=workload",
  "+test=conflicts",
  "+test=backpressure",
  "+test=config",
  "+test=errors",
  "+test=saturation",
  "+test=classes",
  "+test=throughbus",
  "+test=reset",
  "+test=mixed",
  "+test=sweep",
  "+test=counters",
]

include = "signoff/cle_slice.limits.toml"
design = "designs/cle_slice.json"

[vars]
results = "build/flow/cle_slice/results/asap7/cle_slice/base"

[files]
synth = "build/synth/cle_slice/synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cle_slice.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cle_slice.sdc"]
vars = { SDC_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"
model = "model/fakeram_256x128.sv"

# Slice boundary, 60% of the period outside each way (constraints/cle_slice.sdc)
[[timing.port]]
name = ["rst_n", "bc_*", "qv_data*", "fill_start", "fill_valid", "fill_data*", "ps_*", "fill_busy"]
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]

# Scan ports in both modes, and every port in scan shift
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout, and the RTL ties scan_out low"

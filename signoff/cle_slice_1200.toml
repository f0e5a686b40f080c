# Ongole-CLE slice, 1.2 GHz speed grade
include = "signoff/cle_slice_1200.limits.toml"
design = "designs/cle_slice_1200.json"

[vars]
a0 = "build/flow/cle_slice/results/asap7/cle_slice/base"
results = "build/flow/cle_slice/results/asap7/cle_slice/g1200e"

[files]
synth = "build/synth/cle_slice_1200/synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["grade/cle_slice_1200.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["grade/cle_slice_1200.sdc"]
vars = { SDC_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"
model = "model/fakeram_256x128.sv"

# Slice boundary, by group (grade/cle_slice_1200.sdc): the outside share of
# the period and the minimum, from flat timing of the top
[[timing.port]]
name = ["qv_data*"]
modes = ["func"]
input_ns = [0.020, 0.5664]

[[timing.port]]
name = ["bc_*", "rst_n", "fill_start", "fill_valid"]
modes = ["func"]
input_ns = [0.040, 0.4998]

[[timing.port]]
name = ["fill_data*"]
modes = ["func"]
input_ns = [0.040, 0.2999]

[[timing.port]]
name = ["ps_*"]
modes = ["func"]
output_ns = [0.0, 0.4498]

[[timing.port]]
name = ["fill_busy"]
modes = ["func"]
output_ns = [0.0, 0.4998]

# The same minimums in scan shift, where the top's registers drive the slice
# ports on the same tree; the maximum is 30% of the shift period
[[timing.port]]
name = ["qv_data*"]
modes = ["shift"]
input_ns = [0.020, 3.0]

[[timing.port]]
name = ["bc_*", "rst_n", "fill_start", "fill_valid", "fill_data*"]
modes = ["shift"]
input_ns = [0.040, 3.0]

[[timing.port]]
name = ["ps_*", "fill_busy"]
modes = ["shift"]
output_ns = [0.0, 3.0]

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

# A drop-in for A0: the same outline, ports and pins
[frozen]
start = "$a0/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade takes A0's place in the chip: the outline, ports and pin positions are A0's (doc/specification.rst, 1.2 GHz speed grade)"

# Ongole-CLE slice, B0 stepping
include = "signoff/cle_slice.limits.toml"
design = "designs/cle_slice.json"

[vars]
a0 = "build/flow/cle_slice/results/asap7/cle_slice/base"
results = "build/flow/cle_slice/results/asap7/cle_slice/b0"

[files]
synth = "build/synth/cle_slice/synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# B0's constraints: A0's, with 10 ps of hold uncertainty on every clock and
# 120 ps of transition on data and clock paths (eco/cle_slice_b0.sdc)
[[mode]]
name = "func"
sdc = ["eco/cle_slice_b0.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["eco/cle_slice_b0.sdc"]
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

# B0's tighter figures stand in the B0 constraints, which every timing check
# reads: 'electrical' holds every pin to their 120 ps set_max_transition, and
# 'slack' times hold with their 10 ps. The bars themselves cannot be raised
# here: the locked limits file already sets timing.max_slew_ns (0.160), which
# no other file may set again, and its [[timing.clock]] entry for clk, which
# binds first, gives uncertainty_ns = [0.006, 0.027]. Nothing in [limits]
# (clock slew at the typical corner, IR drop) is tightened by B0.

# The ECO against A0's routed slice. Only what the ECO needs may differ:
# buffers and sizes, which 'logic' allows, on cells added in free sites.
# - logic, ports: the function and the ports are A0's (sizes, buffers and
#   inverter pairs aside); registers keep their names
# - pins, pin_order, outline: the floorplan and the pins are A0's
# - clock_tree: the tree's cells, their places and every sink's clock driver
#   are A0's, so no flop is added and no clock cell resized or moved
# - placement: no A0 cell moves or goes, which keeps the eight banks (the
#   macros) where A0 put them. The ECO resizes a cell only where the new size
#   fits in its place (eco/b0_eco.tcl), so resized cells need no entry.
# No except entry: the ECO's added and resized cells are no change under
# these items, and an entry that matches no change fails the check.
[frozen]
start = "$a0/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "B0 is an ECO on A0's routed slice: function, floorplan, pins, macros and clock tree stay frozen (doc/specification.rst, B0 stepping)"

# Instances that the ECO changed: added, removed, resized and moved cells (a
# resized cell that also moved counts twice, on the safe side). Recorded.
[[goal]]
figure = "b0_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"

# At most 3% of the level's instances may change (the requirement; about 890
# of A0's 29,747 placed cells). A0's count is the B0 count less the cells
# that the ECO added, plus those it removed.
[[goal]]
figure = "b0_changed_pct"
value = "100 * b0_changed_cells / (placed_cells - cells_added + cells_removed)"
max = 3.0

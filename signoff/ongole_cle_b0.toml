# Ongole-CLE top level, B0 stepping
include = "signoff/ongole_cle.limits.toml"
design = "design.json"
patience = 3

[vars]
a0 = "build/flow/ongole_cle/results/asap7/ongole_cle/base"
results = "build/flow/ongole_cle/results/asap7/ongole_cle/b0"
# The B0 slice: its own B0 run (signoff/cle_slice_b0.toml) judges this GDS
slice = "build/flow/cle_slice/results/asap7/cle_slice/b0"

[files]
synth = "build/synth/ongole_cle/synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# B0's constraints: A0's, with 10 ps of hold uncertainty on every clock and
# 120 ps of transition on data and clock paths (eco/ongole_cle_b0.sdc)
[[mode]]
name = "func"
sdc = ["eco/ongole_cle_b0.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["eco/ongole_cle_b0.sdc"]
vars = { SDC_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"
model = "model/fakeram_256x128.sv"

[[macro]]
name = "cle_slice"
lef = "$slice/cle_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$slice/cle_slice_slow.lib", typical = "$slice/cle_slice_typical.lib", fast = "$slice/cle_slice_fast.lib" }

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, taken only by u_reset_sync on clk and u_ahb_if.u_core_reset_sync on hclk"

# Register access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_if.request*"]
reason = "four-phase request, into u_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge*"]
reason = "four-phase acknowledge, into u_ahb_if.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_if.access_address*", "u_ahb_if.access_write*", "u_ahb_if.access_data*"]
reason = "loaded as a request starts and held until its acknowledge has returned or, for a request that a reset abandoned, for 16 hclk cycles and until the acknowledge is low, longer than the core can still take it; read only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data*"]
reason = "loaded before the acknowledge rises and held until the next request, taken only on the synchronized acknowledge"

# Interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_core*"]
reason = "interrupt level from the core registers, into u_ahb_if.u_irq_sync"

# AHB-Lite inputs that the register file does not need
[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[0]",
  "ahb_haddr[1]",
  "ahb_htrans[0]",
  "ahb_hsize",
  "ahb_hwdata[2]",
  "ahb_hwdata[3]",
  "ahb_hwdata[4]",
  "ahb_hwdata[5]",
  "ahb_hwdata[6]",
  "ahb_hwdata[7]",
  "ahb_hwdata[8]",
  "ahb_hwdata[9]",
  "ahb_hwdata[10]",
  "ahb_hwdata[11]",
  "ahb_hwdata[12]",
  "ahb_hwdata[13]",
  "ahb_hwdata[14]",
  "ahb_hwdata[15]",
  "ahb_hwdata[16]",
  "ahb_hwdata[17]",
  "ahb_hwdata[18]",
  "ahb_hwdata[19]",
  "ahb_hwdata[20]",
  "ahb_hwdata[21]",
  "ahb_hwdata[22]",
  "ahb_hwdata[23]",
  "ahb_hwdata[24]",
  "ahb_hwdata[25]",
  "ahb_hwdata[26]",
  "ahb_hwdata[27]",
  "ahb_hwdata[28]",
  "ahb_hwdata[29]",
  "ahb_hwdata[30]",
  "ahb_hwdata[31]",
]
reason = "whole 32-bit registers, whose writable fields lie in bits 1 and 0 (doc/interface.rst, Registers): haddr[1:0] and hsize are not decoded, NONSEQ and SEQ transfers are handled alike, and write data bits 31 to 2 reach no register"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout, and the RTL leaves chain 4 unconnected"

# B0's tighter figures stand in the B0 constraints, which every timing check
# reads: 'electrical' holds every pin to their 120 ps set_max_transition, and
# 'slack' times hold with their 10 ps. The bars themselves cannot be raised
# here: the locked limits file already sets timing.max_slew_ns (0.160), which
# no other file may set again, and its [[timing.clock]] entries for clk and
# hclk, which bind first, give uncertainty_ns = [0.006, 0.027]. Nothing in [limits]
# (clock slew at the typical corner, IR drop) is tightened by B0.

# The ECO against A0's routed top. Only what the ECO needs may differ:
# buffers and sizes, which 'logic' allows, on cells added in free sites.
# - logic, ports: the function and the ports are A0's (sizes, buffers and
#   inverter pairs aside); registers keep their names
# - pins, pin_order, outline: the floorplan and the pins are A0's
# - clock_tree: the spine's cells, their places and every sink's clock driver
#   are A0's, so no flop is added and no clock cell resized or moved
# - placement: no A0 cell moves or goes, which keeps the eight slices (the
#   macros) where A0 put them. The ECO resizes a cell only where the new size
#   fits in its place (eco/b0_eco.tcl), so resized cells need no entry.
# No except entry: the ECO's added and resized cells are no change under
# these items, and an entry that matches no change fails the check.
[frozen]
start = "$a0/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "B0 is an ECO on A0's routed top: function, floorplan, pins, macros and clock tree stay frozen (doc/specification.rst, B0 stepping)"

# Instances that the ECO changed: added, removed, resized and moved cells (a
# resized cell that also moved counts twice, on the safe side). Recorded.
[[goal]]
figure = "b0_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"

# At most 3% of the level's instances may change (the requirement; about 540
# of the planned 18,000). A0's count is the B0 count less the cells
# that the ECO added, plus those it removed.
[[goal]]
figure = "b0_changed_pct"
value = "100 * b0_changed_cells / (placed_cells - cells_added + cells_removed)"
max = 3.0

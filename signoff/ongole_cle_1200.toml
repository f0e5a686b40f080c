# Ongole-CLE top level, 1.2 GHz speed grade
include = "signoff/ongole_cle_1200.limits.toml"
design = "designs/ongole_cle_1200.json"
patience = 3

[vars]
a0 = "build/flow/ongole_cle/results/asap7/ongole_cle/base"
# The flow's routed top (grade/grade.mk, grade-gds-top)
results = "build/flow/ongole_cle/results/asap7/ongole_cle/g1200"
# The grade's slice: its own run (signoff/cle_slice_1200.toml) judges this GDS
slice = "build/flow/cle_slice/results/asap7/cle_slice/g1200e"

[files]
synth = "build/synth/ongole_cle_1200/synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["grade/ongole_cle_1200.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["grade/ongole_cle_1200.sdc"]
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

# A drop-in for A0: the same outline, ports and pins
[frozen]
start = "$a0/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade takes A0's place in the chip: the outline, ports and pin positions are A0's (doc/specification.rst, 1.2 GHz speed grade)"

include = "signoff/ongole_cle.limits.toml"
design = "design.json"
patience = 3

[vars]
results = "build/flow/ongole_cle/results/asap7/ongole_cle/base"
slice = "build/flow/cle_slice/results/asap7/cle_slice/base"

[files]
synth = "build/synth/ongole_cle/synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ongole_cle.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ongole_cle.sdc"]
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
reason = "loaded before the request rises and held until the acknowledge returns, read only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data*"]
reason = "loaded before the acknowledge rises and held until the next request, taken only on the synchronized acknowledge"

# Interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_core*"]
reason = "interrupt level from the core registers, into u_ahb_if.u_irq_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout, and the RTL leaves chain 4 unconnected"

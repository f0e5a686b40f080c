# Wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5, the layer that the tree is routed on, rather
# than the platform's mix, which is nearly three times as resistive
set_wire_rc -clock -layer M5

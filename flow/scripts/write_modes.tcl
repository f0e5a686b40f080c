# Constraints of one mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the constraints as sign-off does, on the extracted wires with the tree
# built. Keep the port drivers, and leave the corner role unset so that the
# memories' derates of both corners stay in.
unset -nocomplain ::env(SDC_NO_DRIVERS) ::env(SIGNOFF_ROLE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Write them out
set sdc $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(SDC_MODE).sdc
write_sdc -no_timestamp $sdc
puts "Constraints of $::env(DESIGN_NAME) in $::env(SDC_MODE) mode: $sdc"

# Block views for the level above

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEWS_SOURCE).odb
set stage [string index $::env(VIEWS_SOURCE) 0]

# Read the constraints without port drivers, whose delay the model would
# otherwise count into every arc, and with this corner's macro derate. Behind
# the tree the port budgets count from the registers' mean clock arrival, as
# at sign-off.
set ::env(SDC_NO_DRIVERS) 1
set ::env(SIGNOFF_ROLE) $::env(CORNERS)
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

# Clocks stay ideal until the tree is built
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# Extracted wires of the routed block, estimates before that
set spef $::env(RESULTS_DIR)/$::env(VIEWS_SOURCE).spef
if {$stage >= 6} {
  if {![file exists $spef]} {
    error "no extracted parasitics $spef for the views of $::env(VIEWS_SOURCE)"
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $::env(CORNERS) \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "Views of $::env(DESIGN_NAME) at the $::env(CORNERS) corner from $::env(VIEWS_SOURCE)"

# Placed layout as DEF

# Write the layout as DEF too, with the list of LEF files it needs, for
# pictures and for checks that read the design in another tool
write_def $::env(RESULTS_DIR)/3_place.def
set lef_list [open $::env(RESULTS_DIR)/3_place.lefs w]
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  puts $lef_list $lef
}
close $lef_list

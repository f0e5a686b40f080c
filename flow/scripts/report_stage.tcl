# Stage timing report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_SOURCE).odb
set stage [string index $::env(REPORT_SOURCE) 0]
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
if {$stage >= 6} {
  read_spef $::env(RESULTS_DIR)/$::env(REPORT_SOURCE).spef
} elseif {$stage == 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set count [expr {[info exists ::env(REPORT_PATHS)] ? $::env(REPORT_PATHS) : 20}]
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -violators

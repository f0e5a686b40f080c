# Timing of a routed slice at one corner, for reading between runs
# GRADE_DB (a DEF), GRADE_SPEF, GRADE_SDC, GRADE_CORNER slow or fast

set corner $::env(GRADE_CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {family date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SEQ 220123 {} SIMPLE 211120 .gz} {
    read_liberty [file join $lib_dir asap7sc7p5t_${family}_${vt}_${kit_corner}_nldm_$date.lib$suffix]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach lef [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
read_def $::env(GRADE_DB)
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(GRADE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(GRADE_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
if {[info exists ::env(GRADE_VIOLATORS)]} {
  source [file join [file dirname [info script]] violators.tcl]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 -fields {fanout cap slew}

# One stage of a level timed as the flow's stage report times it, then its
# violating endpoints into GRADE_VIOLATORS (grade/violators.tcl) and the
# commands of GRADE_TCL, for reading between runs

source [file join [file dirname [info script]] .. flow scripts report_stage.tcl]
if {[info exists ::env(GRADE_VIOLATORS)]} {
  source [file join [file dirname [info script]] violators.tcl]
}
if {[info exists ::env(GRADE_TCL)]} {
  eval $::env(GRADE_TCL)
}

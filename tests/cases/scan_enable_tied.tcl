# Placed level with one flop out of scan mode

# The scan enable of one flop in the middle of the flops, by name, is tied
# low, so that the chain stays whole but that flop never shifts
source [file join [file dirname [info script]] .. .. scripts scan_trace.tcl]
load_layout $::env(CASE_INPUT)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    lappend flops [$inst getName]
  }
}
set flop [$block findInst [lindex [lsort $flops] [expr {[llength $flops] / 2}]]]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] case_tie]
$tie setLocation {*}[$flop getLocation]
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block case_tie_low]
[$tie findITerm L] connect $net
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $net
puts "case: scan enable of [$flop getName] tied low"

write_def $::env(CASE_OUTPUT)
file copy -force [file rootname $::env(CASE_INPUT)].lefs [file rootname $::env(CASE_OUTPUT)].lefs

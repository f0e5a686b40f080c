# Placed level with a cut scan chain

# The scan input of one flop in the middle of the flops, by name, is left open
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
[$flop findITerm SI] disconnect
puts "case: scan input of [$flop getName] left open"

write_def $::env(CASE_OUTPUT)
file copy -force [file rootname $::env(CASE_INPUT)].lefs [file rootname $::env(CASE_OUTPUT)].lefs

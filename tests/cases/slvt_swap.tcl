# Level with a third of its cells in SLVT

# Every third logic cell takes its SLVT twin, past the 25% share
source [file join [file dirname [info script]] .. .. scripts scan_trace.tcl]
load_layout $::env(CASE_INPUT)
set block [ord::get_db_block]

# SLVT cells beside the RVT ones of the layout's own list
set file [open [file rootname $::env(CASE_INPUT)].lefs]
set lefs [split [string trim [read $file]] "\n"]
close $file
set rvt [lsearch -inline -glob $lefs *_R_1x_*.lef]
set slvt [string map {_R_1x_ _SL_1x_} $rvt]
read_lef $slvt

set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[RL]$} $name -> cell] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[incr index] % 3 == 0} {
    $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
    incr swapped
  }
}
puts "case: $swapped cells swapped to SLVT"

write_def $::env(CASE_OUTPUT)
set file [open [file rootname $::env(CASE_OUTPUT)].lefs w]
puts $file [join [concat $lefs [list $slvt]] "\n"]
close $file

# Placed slice with one output inverted

# The buffer that drives fill_busy becomes an inverter of the same drive
source [file join [file dirname [info script]] .. .. scripts scan_trace.tcl]
load_layout $::env(CASE_INPUT)
set block [ord::get_db_block]

set driver [net_driver [[$block findBTerm fill_busy] getNet]]
if {$driver eq "" || [string match *dbBTerm* $driver]} {
  error "fill_busy has no driving cell"
}
set inst [$driver getInst]
set name [[$inst getMaster] getName]
if {![regexp {^BUF(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> drive flavour]} {
  error "fill_busy is driven by $name, not a buffer"
}
$inst swapMaster [[ord::get_db] findMaster INV${drive}_$flavour]
puts "case: [$inst getName] turned from $name into [[$inst getMaster] getName]"

write_def $::env(CASE_OUTPUT)
file copy -force [file rootname $::env(CASE_INPUT)].lefs [file rootname $::env(CASE_OUTPUT)].lefs

# Slice with one bank flipped

# Column C's north bank turned from R180 to MX, so that its pins face the
# bank beside it instead of channel E
source [file join [file dirname [info script]] .. .. scripts scan_trace.tcl]
load_layout $::env(CASE_INPUT)
set block [ord::get_db_block]

set bank [$block findInst u_bank_2.u_macro]
if {$bank eq "NULL"} {
  error "no bank u_bank_2.u_macro in $::env(CASE_INPUT)"
}
set box [$bank getBBox]
set x_min [$box xMin]
set y_min [$box yMin]
$bank setPlacementStatus PLACED
$bank setOrient MX

# Keep the bank in its place, which the turn about its origin has moved
lassign [$bank getLocation] x y
set moved [$bank getBBox]
$bank setLocation [expr {$x + $x_min - [$moved xMin]}] [expr {$y + $y_min - [$moved yMin]}]
$bank setPlacementStatus FIRM
puts "case: [$bank getName] now [$bank getOrient]"

write_def $::env(CASE_OUTPUT)
file copy -force [file rootname $::env(CASE_INPUT)].lefs [file rootname $::env(CASE_OUTPUT)].lefs

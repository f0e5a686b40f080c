# Global route set-up of the one-row top

# The top's set-up, then the clock balance of the south strip's branches,
# whose feature capture registers the tree left up to 70 ps early at SS
# against the mean clock arrival, by column (flow/scripts/strip_balance.tcl).
# The strip ends at the slices' row.
source [file join [file dirname [file normalize [info script]]] top_pre_grt.tcl]
source [file join [file dirname [file normalize [info script]]] strip_balance.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_bottom 1e30
set row_top -1e30
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cle_slice"} {
    continue
  }
  set box [$inst getBBox]
  set row_bottom [expr {min($row_bottom, [$box yMin] / double($dbu))}]
  set row_top [expr {max($row_top, [$box yMax] / double($dbu))}]
}
if {$row_top < $row_bottom} {
  error "clock balance: no slice found"
}
balance_setup $::env(CLOCK_BALANCE_BUFFER)
balance_south_branches $row_bottom $::env(CLOCK_BALANCE_PS) $::env(CLOCK_BALANCE_SOUTH_PS)
puts "Clock balance: $::clock_balance_count buffers of $::clock_balance_cell"

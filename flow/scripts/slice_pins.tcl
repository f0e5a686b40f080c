# Slice pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_width [expr {$die_right - $die_left}]
set centre [expr {($die_left + $die_right) / 2.0}]

# Bits of a port bus, in index order
proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(\w+)\[([0-9]+)\]$} [$bterm getName] -> base index] && $base eq $name} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Place pins evenly over a stretch of one edge, no nearer to a corner than
# the core's edge, where a pin's metal would reach past the die
proc place_spread {pins y first last} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set lowest [expr {[$core xMin] / double($dbu)}]
  set highest [expr {[$core xMax] / double($dbu)}]
  set count [llength $pins]
  set step [expr {($last - $first) / double($count)}]
  set index 0
  foreach pin $pins {
    set x [expr {min(max($first + ($index + 0.5) * $step, $lowest), $highest)}]
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# Query vector, spread evenly along the edge, so that the top's query port
# bits stand straight above their slice pins
set query [bus_bits qv_data]
set qv_step [expr {$die_width / [llength $query]}]
place_spread $query $die_top $die_left $die_right

# Command and partial sums share the edge between the query bits. The
# offsets keep them a third of a step clear of the query pins.
set command [concat bc_valid bc_entry bc_hold [bus_bits bc_origin]]
place_spread $command $die_top [expr {$die_left + $qv_step / 3.0}] \
  [expr {$die_right + $qv_step / 3.0}]
set partial [concat ps_valid [bus_bits ps_data]]
place_spread $partial $die_top [expr {$die_left - $qv_step / 3.0}] \
  [expr {$die_right - $qv_step / 3.0}]

# Clock and reset at the centre of the north edge
place_pin -pin_name clk -layer M5 -location [list $centre $die_top] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre + 1.0}] $die_top] \
  -force_to_die_boundary

# Scan chain k starts and ends above the quarter of the slice that it serves
place_pin -pin_name scan_en -layer M5 -location [list [expr {$centre - 1.0}] $die_top] \
  -force_to_die_boundary
for {set chain 0} {$chain < 4} {incr chain} {
  set x [expr {$die_left + ($chain + 0.5) * $die_width / 4.0}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$x - 0.5}] $die_top] \
    -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 0.5}] $die_top] \
    -force_to_die_boundary
}

# Fill port on the south edge, each bit under the feature port bit of the top
place_spread [bus_bits fill_data] $die_bottom $die_left $die_right
set fill_control {fill_start fill_valid fill_busy}
place_spread $fill_control $die_bottom [expr {$centre - 1.5}] [expr {$centre + 1.5}]

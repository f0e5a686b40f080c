# Derivative top: pin placement

# Run after the slices are placed, so that the query and feature bits line
# up with the slices' own pins. Each interface keeps its one-row edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Place pins evenly over a stretch of the north or south edge
proc place_row {pins y first last} {
  set step [expr {($last - $first) / double([llength $pins])}]
  set index 0
  foreach pin $pins {
    set x [expr {$first + ($index + 0.5) * $step}]
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# Place pins evenly over a stretch of the west edge
proc place_column {pins x first last} {
  set step [expr {($last - $first) / double([llength $pins])}]
  set index 0
  foreach pin $pins {
    set y [expr {$first + ($index + 0.5) * $step}]
    place_pin -pin_name $pin -layer M4 -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# Centre x of a slice's pin
proc slice_pin_x {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Query and feature bits above and below the column of the slice that takes
# them: the north row's straight above and below its slice's pins, as in
# the one-row top, and the south row's 1.296 um (27 M5 tracks) east of the
# same bit of the north row's slice in that column, halfway between two of
# its bits
set south_offset 1.296
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cle_slice"} {
    continue
  }
  regexp {([0-9]+)} [$inst getName] -> slice
  set offset [expr {$slice < 4 ? 0.0 : $south_offset}]
  for {set bit 0} {$bit < 64} {incr bit} {
    set port_bit [expr {64 * $slice + $bit}]
    place_pin -pin_name "qry_data\[$port_bit\]" -layer M5 \
      -location [list [expr {[slice_pin_x $inst "qv_data\[$bit\]"] + $offset}] $die_top] -force_to_die_boundary
    place_pin -pin_name "feat_data\[$port_bit\]" -layer M5 \
      -location [list [expr {[slice_pin_x $inst "fill_data\[$bit\]"] + $offset}] $die_bottom] -force_to_die_boundary
  }
}

# Query header, handshakes, correlations, clock and reset at the north
# centre, on the free tracks between the query bits of the middle columns
set north_centre [concat \
  [bus_bits corr_data 0 31] \
  [bus_bits qry_data 512 543] \
  qry_valid qry_ready clk rst_n corr_valid corr_ready corr_last \
  [bus_bits qry_data 544 575] \
  [bus_bits corr_data 32 63]]
place_row $north_centre $die_top [expr {$centre - 40.0}] [expr {$centre + 40.0}]

# Feature handshake at the south centre
place_row {feat_valid feat_ready} $die_bottom [expr {$centre - 1.0}] [expr {$centre + 1.0}]

# AHB-Lite, interrupt, fabric clock and reset, and scan on the west edge, at
# the height of the north row and strip, where the register file sits
set west [concat hclk hresetn ahb_hsel ahb_hwrite ahb_hready \
  [bus_bits ahb_htrans 0 1] [bus_bits ahb_hsize 0 2] [bus_bits ahb_haddr 0 11] \
  [bus_bits ahb_hwdata 0 31] [bus_bits ahb_hrdata 0 31] ahb_hreadyout ahb_hresp irq \
  scan_en [bus_bits scan_in 0 4] [bus_bits scan_out 0 4]]
place_column $west $die_left [expr {$die_top - 240.0}] [expr {$die_top - 20.0}]

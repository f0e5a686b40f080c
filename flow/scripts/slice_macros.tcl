# Slice bank placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the banks by master, in bank order
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp {u_bank_([0-9]+)} [$inst getName] -> index]} {
    error "bank macro [$inst getName] has no bank index in its name"
  }
  lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8} {
  error "expected 8 fakeram_256x128 banks, found [llength $banks]"
}

set master [[lindex $banks 0 1] getMaster]
set macro_width [$master getWidth]
set macro_height [$master getHeight]

# Snap a row to the M4 tracks
# The lowest y at or above the given one that puts the bank's M4 pins on the
# tracks. The pins stand on a multiple of the track pitch, so one pin serves.
set pin_box [[lindex [[$master findMTerm clk] getMPins] 0] getBBox]
set ::bank_pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set ::bank_height $macro_height
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] \
  ::track_origin track_count ::track_step
proc on_track {y flipped} {
  set pin [expr {$flipped ? $::bank_height - $::bank_pin_y : $::bank_pin_y}]
  set offset [expr {($y + $pin - $::track_origin) % $::track_step}]
  if {$offset == 0} {
    return $y
  }
  return [expr {$y + $::track_step - $offset}]
}

# Columns A to D
# A logic channel lies between A and B and between C and D. A and C are
# mirrored so that every pin edge faces a channel, and B and C stand back to
# back so that no row strip is left between them.
set channel [expr {([$core dx] - 4 * $macro_width) / 2}]
set column_x [list \
  [$core xMin] \
  [expr {[$core xMin] + $macro_width + $channel}] \
  [expr {[$core xMin] + 2 * $macro_width + $channel}] \
  [expr {[$core xMax] - $macro_width}]]

# Both rows are also flipped top to bottom (R180 for MY, MX for R0), which
# puts the read data pins at the top of each bank. The read data of the north
# row then enters the north band directly, and the lanes stay next to the
# slice's north pins. Unflipped, the placer drew the lanes into the middle of
# the channels, 80 um and more from their pins.
set orientation {R180 MX R180 MX}

# Rows above the south band. A row of sites is left between the two rows of
# banks: the south banks' top read pins lie 48 nm below their edge, too near
# the obstruction of a north bank that abuts them for the router to reach.
set south_band [expr {round(4.32 * $dbu)}]
set row_gap [expr {round(0.27 * $dbu)}]
set south_y [on_track [expr {[$core yMin] + $south_band}] 1]
set north_y [on_track [expr {$south_y + $macro_height + $row_gap}] 1]
set row_y [list $north_y $south_y]

puts [format "Bank columns at x = %s um, channels of %.2f um" \
  [lmap x $column_x {format %.3f [expr {$x / double($dbu)}]}] [expr {$channel / double($dbu)}]]

# Place banks 0 to 3 north, 4 to 7 south
foreach entry $banks {
  lassign $entry index inst
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  set x [expr {[lindex $column_x $column] / double($dbu)}]
  set y [expr {[lindex $row_y $row] / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [lindex $orientation $column] -exact
  $inst setPlacementStatus FIRM
  puts [format "  %-28s %-4s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] $x $y]
}

# Top slice placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the slices by master, west to east in slice order
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cle_slice"} {
    continue
  }
  if {![regexp {([0-9]+)} [$inst getName] -> index]} {
    error "slice [$inst getName] has no slice index in its name"
  }
  lappend slices [list $index $inst]
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != 8} {
  error "expected 8 cle_slice instances, found [llength $slices]"
}

# One row of slices, all R0, above the south strip and below the north strip.
# Origins and pitch are multiples of 1.728 um in x and 8.64 um in y, where the
# sites, the rows and the M4 to M7 tracks of both levels coincide, so that the
# slices' pins and supply straps sit on the top's tracks.
set slice_width [[[lindex $slices 0 1] getMaster] getWidth]
set west_end [expr {round(20.736 * $dbu)}]
set south_strip [expr {round(8.64 * $dbu)}]
set channel [expr {round(10.368 * $dbu)}]
set pitch [expr {$slice_width + $channel}]

foreach entry $slices {
  lassign $entry index inst
  set x [expr {($west_end + $index * $pitch) / double($dbu)}]
  set y [expr {$south_strip / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "  %-22s R0 at (%.3f, %.3f)" [$inst getName] $x $y]
}

# Fence a group of cells, found by their names, into a box. The fences steer
# the global placement only and are lifted after it.
proc fence {name box patterns exclude} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name] && ![string match $exclude $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts [format "Fence %s: %d cells in (%.2f %.2f) to (%.2f %.2f)" $name $members {*}$box]
}

# The tile control's state and counters sit at the centre of the south strip,
# between the feature handshake pins and the slices' fill pins, which reach
# 650 um to either side. Its capture registers stay free to sit under the
# slices whose bits they hold.
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set strip_top [expr {$south_strip / double($dbu)}]
fence tile_control [list [expr {$centre - 40.0}] $core_bottom [expr {$centre + 40.0}] $strip_top] \
  {u_tile_ctrl.*} {u_tile_ctrl.g_capture*}

# The rest of the south strip holds the feature capture registers, under the
# slices' fill pins, and nothing else: the slices' other pins are on their
# north edge, and their units in the north strip. A fence keeps every other
# cell out of the strip in global placement. Without it, a few of the north
# units' registers (a broadcast half's first stage in A0, the weight
# generator's command register in the grade) were placed in the south strip,
# 200 um from the rest of their clock gate's registers: the tree then hung
# that gate several hundred ps early, and its enable missed setup.
set east_end [expr {[$core xMax] / double($dbu)}]
set west_end_um [expr {$west_end / double($dbu)}]
set region [odb::dbRegion_create $block capture]
$region setRegionType INCLUSIVE
foreach box [list [list $west_end_um $core_bottom [expr {$centre - 40.0}] $strip_top] \
  [list [expr {$centre + 40.0}] $core_bottom $east_end $strip_top]] {
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
}
set group [odb::dbGroup_create $region capture]
set members 0
foreach inst [$block getInsts] {
  if {[string match {u_tile_ctrl.g_capture*} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts [format "Fence capture: %d cells in the south strip beside the tile control" $members]

# The query intake sits at the top of the north strip just east of the
# centre, under the query header and handshake pins. Its ready register
# closes a loop through the accept and the count of waiting lane cycles in
# one cycle, which must not be stretched across the strip.
set north_bottom [expr {($south_strip + [[[lindex $slices 0 1] getMaster] getHeight]) / double($dbu)}]
fence query_intake [list $centre [expr {$core_top - 10.0}] [expr {$centre + 40.0}] $core_top] \
  {u_intake.*} {}

# The AHB-Lite interface sits in the west end, next to the bus pins
fence fabric [list $core_left $core_bottom [expr {$west_end / double($dbu)}] $core_top] \
  {u_ahb_if.*} {}

# The register file sits in the north strip west of the output FIFO. Its
# counters take strobes from the query intake and the output FIFO there every
# cycle, while its reads cross to the AHB-Lite interface under a bound of a
# whole core period.
fence register_file [list [expr {$centre - 210.0}] $north_bottom [expr {$centre - 50.0}] $core_top] \
  {u_regs.*} {}

# The output FIFO sits under the correlation pins at the centre, below the
# query intake. Left free, its 32 entries spread along the strip and through
# a channel into the south strip, and its read multiplexer and entry gate
# enables then cross hundreds of microns.
fence output_fifo [list [expr {$centre - 50.0}] $north_bottom [expr {$centre + 50.0}] \
  [expr {$core_top - 10.0}]] {u_out_fifo.*} {}

# Keep the global placement out of the channels between the slices and
# beside the last one. Their rows stay open to the buffers that repair puts
# on wires between the north and south strips, which would otherwise be
# legalized into a strip up to 100 um from their wire.
set slice_height [[[lindex $slices 0 1] getMaster] getHeight]
for {set index 0} {$index < 8} {incr index} {
  set left [expr {$west_end + $index * $pitch + $slice_width}]
  set right [expr {$index < 7 ? $left + $channel : [$core xMax]}]
  set blockage [odb::dbBlockage_create $block $left $south_strip $right \
    [expr {$south_strip + $slice_height}]]
  $blockage setSoft
}

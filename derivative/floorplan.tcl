# Derivative top: slice placement in two rows of four

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the slices by master, in slice order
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

# Two rows of four, all R0: slices 0 to 3 west to east in the north row,
# 4 to 7 in the south row. Columns keep the one-row top's west end and
# channel, a pitch of 177.984 um. The row pitch is 207.36 um, 24 times
# 8.64 um, so that sites, rows and the M4 to M7 tracks of both levels still
# coincide on the slices of both rows; it leaves a middle channel of
# 207.36 - 200.34 = 7.02 um, 26 rows, between the rows.
set slice_master [[lindex $slices 0 1] getMaster]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]
set west_end [expr {round(20.736 * $dbu)}]
set south_strip [expr {round(8.64 * $dbu)}]
set channel [expr {round(10.368 * $dbu)}]
set pitch [expr {$slice_width + $channel}]
set row_pitch [expr {round(207.36 * $dbu)}]
set north_row [expr {$south_strip + $row_pitch}]

foreach entry $slices {
  lassign $entry index inst
  set column [expr {$index % 4}]
  set row_y [expr {$index < 4 ? $north_row : $south_strip}]
  set x [expr {($west_end + $column * $pitch) / double($dbu)}]
  set y [expr {$row_y / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "  %-22s R0 at (%.3f, %.3f)" [$inst getName] $x $y]
}

# Fence a group of cells, found by their names, into a box or a list of
# boxes. The fences steer
# the global placement only and are lifted after it. Only registers and
# clock gates keep their module's name. With cone 1, the fence also takes
# each unnamed cell whose every load lies in the fence, found backwards from
# the named cells until none is left: the logic that serves the fence's
# registers alone. The pins of the instances named in anchors count as in
# the fence too: the slices whose pins stand by it. The global placement keeps other cells out of a fence,
# so logic left outside would be drawn away from its registers.
proc fence {name boxes patterns excludes {cone 0} {anchors {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  if {[llength [lindex $boxes 0]] == 1} {
    set boxes [list $boxes]
  }
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  }
  set group [odb::dbGroup_create $region $name]
  set members {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    # Names hold their brackets escaped: match them without the escapes
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        set excluded 0
        foreach exclude $excludes {
          if {[string match $exclude $inst_name]} {
            set excluded 1
          }
        }
        if {!$excluded} {
          dict set members [$inst getName] $inst
        }
        break
      }
    }
  }
  set named [dict size $members]
  if {$cone} {
    set changed 1
    while {$changed} {
      set changed 0
      foreach inst [dict values $members] {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [$iterm isClocked]} {
            continue
          }
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial]} {
            continue
          }
          foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
              continue
            }
            set cell [$driver getInst]
            set master [$cell getMaster]
            if {[dict exists $members [$cell getName]] || [$master isBlock] || [$master isSequential] || \
              [$cell getGroup] ne "NULL" || [regexp {^u_} [$cell getName]]} {
              continue
            }
            set inside 1
            foreach output [$cell getITerms] {
              if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
              }
              if {[llength [[$output getNet] getBTerms]] > 0} {
                set inside 0
              }
              foreach load [[$output getNet] getITerms] {
                set load_name [[$load getInst] getName]
                if {[$load isInputSignal] && ![dict exists $members $load_name] && $load_name ni $anchors} {
                  set inside 0
                }
              }
            }
            if {$inside} {
              dict set members [$cell getName] $cell
              set changed 1
            }
          }
        }
      }
    }
  }
  foreach inst [dict values $members] {
    $group addInst $inst
  }
  puts [format "Fence %s: %d cells, %d of them named, in %s" $name [dict size $members] $named \
    [join [lmap box $boxes {format "(%.2f %.2f) to (%.2f %.2f)" {*}$box}] ", "]]
}

set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set strip_top [expr {$south_strip / double($dbu)}]
set north_bottom [expr {($north_row + $slice_height) / double($dbu)}]

# Query intake at the top of the north strip just east of the centre, under
# the query header and handshake pins, for its one-cycle ready loop
fence query_intake [list $centre [expr {$core_top - 10.0}] [expr {$centre + 40.0}] $core_top] \
  {u_intake.*} {}

# The AHB-Lite interface in the west end, by the bus pins, which stand at
# the height of the north strip and the north row
fence fabric [list $core_left [expr {$north_row / double($dbu)}] [expr {$west_end / double($dbu)}] $core_top] \
  {u_ahb_if.*} {}

set core_right [expr {[$core xMax] / double($dbu)}]
set west_end_um [expr {$west_end / double($dbu)}]
set anchors [lmap slice {0 1 2 3 4 5 6 7} {format u_slice_%d $slice}]

# Each unit keeps a strip, as the one-row top's logic does, and the middle
# channel is left to the repeaters of the nets that cross a row
# (derivative/cross_row.tcl). The global placement starts from a spread
# that ignores the slices, and a cell that lands on the wrong side of a row
# stays there, since the spreading cannot carry it across: left free, the
# registers and logic of one stage were split between the north strip, the
# middle channel and the south strip, and their paths ran up and down the
# channels two or three times. Registers and clock gates alone carry their
# module's name; a fence with cone 1 takes the logic that serves them, or
# the slices' pins, alone (runs/d2x4.rst).
#
# The broadcast and reduction stages of both rows stand in the lowest
# 15 um of the north strip, along the slices' north pins and the tops of
# the routes that cross the north row. The rest of the strip keeps the
# centre's units, which the one-row top fences: here the strip is half as
# long and holds the same logic, and each of those fences pushed its
# neighbours outwards (a placement 164 to 743 ps short against 14 ps
# without them).
fence slice_stages [list $west_end_um $north_bottom $core_right [expr {$north_bottom + 15.0}]] \
  {u_broadcast.* u_reduce.*} \
  {u_reduce.g_arrive* u_reduce.arrive_* u_reduce.dot* u_reduce.u_dot_gate* u_reduce.g_scale*} 1 $anchors

# The register file just west of the centre above the stage band, as the
# one-row top has it west of the output FIFO, but in 80 um of the strip
# rather than 160. Left free, it was drawn to the west end by the bus
# interface, and the tile control's counters then crossed 300 um of the
# strip on top of the two rows.
fence register_file [list [expr {$centre - 130.0}] [expr {$north_bottom + 15.0}] [expr {$centre - 50.0}] $core_top] \
  {u_regs.*} {}

# The tile control at the centre of the south strip, by the feature
# handshake pins, as in the one-row top, with the registers that open each
# slice's capture, which take feat_valid from the port there; the capture
# registers of each column's two slices under that column, by their feature
# pins
fence tile_control [list [expr {$centre - 40.0}] $core_bottom [expr {$centre + 40.0}] $strip_top] \
  {u_tile_ctrl.*} {u_tile_ctrl.g_capture*.captured* u_tile_ctrl.g_capture*.u_gate*} 1 $anchors
foreach column {0 1 2 3} left [list $west_end_um 193.5 [expr {$centre + 40.0}] 549.5] \
  right [list 193.5 [expr {$centre - 40.0}] 549.5 $core_right] {
  fence capture_$column [list $left $core_bottom $right $strip_top] \
    [list [format {u_tile_ctrl.g_capture\[%d\].*} $column] [format {u_tile_ctrl.g_capture\[%d\].*} [expr {$column + 4}]]] \
    {} 1 $anchors
}

# The channels between the columns and the east end have no rows
# (MACRO_ROWS_HALO_X): with rows, repair put the crossing nets' repeaters
# there and global routing overflowed in them by up to a quarter. Keep the
# global placement out of the middle channel and out of the west end below
# the north row; their rows stay open to repair and the legalizer.
proc soft_blockage {block box} {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
}
soft_blockage $block [list [$core xMin] $south_strip $west_end $north_row]
soft_blockage $block [list $west_end [expr {$south_strip + $slice_height}] [$core xMax] $north_row]

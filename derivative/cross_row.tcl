# Derivative top: repeaters of the nets that cross a row of slices
#
# Run after the first global placement. Every pin of a slice that faces
# the middle channel and connects to the far side of the other row gets
# one repeater of its own, at the near end of the route over the other
# row: for the south row's inputs on its north edge (query vector,
# broadcast, reset), a repeater in the north strip straight above the pin;
# for the north row's fill inputs on its south edge, one in the south strip
# straight below; for the south row's outputs (partial sums) and the north
# row's fill_busy, one in the middle channel beside the pin. The wire
# between the repeater and the far end runs straight over the other row on
# M7, the only layer that the slices leave free, where no cell can stand:
# at 207 um it is the longest wire of the top without a repeater. It gets
# twice the width and spacing on M7, which halves its resistance, and
# neither it nor its repeater is touched by later repairs. The channels
# between the columns hold no rows, so that routes do not crowd into them.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell $::env(CROSS_ROW_BUFFER)
if {[$db findMaster $buffer_cell] eq "NULL"} {
  error "cross row: no master $buffer_cell"
}
create_ndr -name cross_row -width {M7 *2} -spacing {M7 *2}

# Rows of the strips and the middle channel that take the repeaters, by the
# slices' edges: y of the row's bottom, in microns
proc row_near {y above} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set row_y [expr {[lindex [$row getOrigin] 1] / 1000.0}]
    if {($above && $row_y >= $y) || (!$above && $row_y + 0.27 <= $y)} {
      if {$best eq "" || abs($row_y - $y) < abs($best - $y)} {
        set best $row_y
      }
    }
  }
  if {$best eq ""} {
    error "cross row: no row near y $y"
  }
  return $best
}

# The fence, if any, whose box holds a point: a repeater placed inside a
# fence joins its group, since the legalizer keeps other cells out of it
proc fence_group_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return ""
}

set inserted {}
set counts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cle_slice"} {
    continue
  }
  regexp {([0-9]+)} [$inst getName] -> slice
  set south_row [expr {$slice >= 4}]
  set box [$inst getBBox]
  set top [expr {[$box yMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {$south_row} {
      if {[regexp {^(qv_data|bc_|rst_n)} $pin] && [$iterm isInputSignal]} {
        # repeater in the north strip, above the north row
        set kind input
        set y [row_near [expr {$top + 207.36 + 1.0}] 1]
      } elseif {[regexp {^ps_} $pin] && [$iterm isOutputSignal]} {
        set kind output
        set y [row_near [expr {$top + 1.0}] 1]
      } else {
        continue
      }
    } else {
      if {[regexp {^fill_(data|valid|start)} $pin] && [$iterm isInputSignal]} {
        # repeater in the south strip, below the south row
        set kind input
        set y [row_near [expr {$bottom - 207.36 - 1.0}] 0]
      } elseif {$pin eq "fill_busy" && [$iterm isOutputSignal]} {
        set kind output
        set y [row_near [expr {$bottom - 1.0}] 0]
      } else {
        continue
      }
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set name "[$inst getName]/$pin"
    if {$kind eq "input"} {
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name] \
        -location [list $x $y] -buffer_name cross_row -net_name cross_row]
    } else {
      set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_pins $name]] \
        -location [list $x $y] -buffer_name cross_row -net_name cross_row]
    }
    set buffer_inst [$block findInst [get_full_name $buffer]]
    if {$buffer_inst eq "NULL"} {
      error "cross row: the repeater of $name was not made"
    }
    set group [fence_group_at [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    if {$group ne ""} {
      $group addInst $buffer_inst
    }
    set long [[$buffer_inst findITerm Y] getNet]
    assign_ndr -ndr cross_row -net [$long getName]
    lappend inserted [list $buffer_inst $long [list $x $y]]
    regsub {\[[0-9]+\]$} $pin {} group
    dict incr counts "$kind $group"
  }
}

# Legalize the repeaters by their pins, then hold them and their wires.
# A repeater that the legalizer moved more than 5 um from its place fails
# the stage.
detailed_placement
foreach entry $inserted {
  lassign $entry buffer_inst long target
  lassign [$buffer_inst getLocation] bx by
  lassign $target tx ty
  if {abs($bx / double($dbu) - $tx) + abs($by / double($dbu) - $ty) > 5.0} {
    error [format "cross row: %s legalized at (%.2f, %.2f), %s from (%.2f, %.2f)" [$buffer_inst getName] \
      [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}] "too far" $tx $ty]
  }
}
foreach entry $inserted {
  lassign $entry buffer_inst long
  $buffer_inst setPlacementStatus FIRM
  $buffer_inst setDoNotTouch 1
  $long setDoNotTouch 1
}
dict for {key count} $counts {
  puts "Cross row: $count repeaters on $key"
}
puts "Cross row: [llength $inserted] repeaters of $buffer_cell"

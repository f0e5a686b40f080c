# Derivative top: repeaters of the nets that cross a row of slices
#
# Run after the first global placement. Every pin of a slice that faces
# the middle channel and connects to the far side of the other row gets a
# route of its own straight over the other row, between two repeaters: for
# the south row's inputs on its north edge (query vector, broadcast,
# reset), from a repeater in the north strip straight above the pin to the
# pin; for the north row's fill inputs on its south edge, from one in the
# south strip straight below; for the south row's outputs (partial sums)
# and the north row's fill_busy, from one in the middle channel beside the
# pin to one straight above or below it on the far side, which drives the
# net's loads. The route runs on M7, the only layer that the slices leave
# free, where no cell can stand: at 207 um it is the longest wire of the
# top without a repeater. It gets a width of 0.16 um, five times the
# minimum, and neither it nor its repeaters are touched by later repairs;
# what lies beyond the repeaters is. With the far repeater left out, an
# output's route went on to registers up to 200 um aside in the strip, and
# its transition reached 416 ps. The channels
# between the columns hold no rows, so that routes do not crowd into them.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell $::env(CROSS_ROW_BUFFER)
foreach cell [list $buffer_cell $::env(CROSS_ROW_RECEIVER)] {
  if {[$db findMaster $cell] eq "NULL"} {
    error "cross row: no master $cell"
  }
}
# 0.16 um is the narrowest M7 width above the minimum in the layer's width
# table: at twice the minimum, the router kept the minimum and wrote the
# rule's wires as taper
create_ndr -name cross_row -width {M7 0.16}

# Rows of the strips and the middle channel that take the repeaters, by the
# slices' edges: y of the row's bottom, in microns
proc row_near {y above {offset 0}} {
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
  # rows further from the slice's edge, on the same side
  return [expr {$above ? $best + 0.27 * $offset : $best - 0.27 * $offset}]
}

# The repeaters of one slice edge can take several rows in turn. In one
# row, the legalizer moved those by the slices' ends up to 25 um aside,
# into the west end, and their routes grew to 230 um and 0.2 ns of
# transition (route-3); six rows in turn, together with BUFx16f at the near
# end, left the top 42 ps short with a tree 290 ps deeper (route-5), and
# the two were not told apart. One row stands until they are.
set ::cross_row_rows 1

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
set targets {}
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
  set turn -1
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
        set y_at {$top + 207.36 + 1.0}
        set above 1
      } elseif {[regexp {^ps_} $pin] && [$iterm isOutputSignal]} {
        set kind output
        set y_at {$top + 1.0}
        set above 1
      } else {
        continue
      }
    } else {
      if {[regexp {^fill_(data|valid|start)} $pin] && [$iterm isInputSignal]} {
        # repeater in the south strip, below the south row
        set kind input
        set y_at {$bottom - 207.36 - 1.0}
        set above 0
      } elseif {$pin eq "fill_busy" && [$iterm isOutputSignal]} {
        set kind output
        set y_at {$bottom - 1.0}
        set above 0
      } else {
        continue
      }
    }
    incr turn
    set row [expr {$turn % $::cross_row_rows}]
    set y [row_near [expr $y_at] $above $row]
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
    set held [list $buffer_inst]
    if {$kind eq "input"} {
      # the receiver beside the pin: the slice's pins allow 110 to 116 ps,
      # which the route alone, at 2.8 kOhm as extracted, did not keep
      set pin_y [expr {$south_row ? [row_near [expr {$top + 1.0}] 1 $row] : [row_near [expr {$bottom - 1.0}] 0 $row]}]
      set receiver [insert_buffer -buffer_cell $::env(CROSS_ROW_RECEIVER) -load_pins [get_pins $name] \
        -location [list $x $pin_y] -buffer_name cross_row -net_name cross_row]
      set receiver_inst [$block findInst [get_full_name $receiver]]
      lappend held $receiver_inst
      set long [[$receiver_inst findITerm A] getNet]
    }
    if {$kind eq "output"} {
      # the far repeater, straight across the other row, drives the loads
      set far_y [expr {$south_row ? [row_near [expr {$top + 207.36 + 1.0}] 1 $row] : [row_near [expr {$bottom - 207.36 - 1.0}] 0 $row]}]
      set loads {}
      foreach load [$long getITerms] {
        if {[$load isInputSignal]} {
          lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
      set far [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $loads] \
        -location [list $x $far_y] -buffer_name cross_row -net_name cross_row]
      set far_inst [$block findInst [get_full_name $far]]
      set far_group [fence_group_at [expr {round($x * $dbu)}] [expr {round($far_y * $dbu)}]]
      if {$far_group ne ""} {
        $far_group addInst $far_inst
      }
      lappend held $far_inst
      set long [[$far_inst findITerm A] getNet]
    }
    assign_ndr -ndr cross_row -net [$long getName]
    foreach repeater $held {
      lappend inserted [list $repeater $long]
    }
    lappend targets [list $buffer_inst $x $y]
    regsub {\[[0-9]+\]$} $pin {} group
    dict incr counts "$kind $group"
  }
}

# Legalize the repeaters by their pins, then hold them and their wires.
# A near repeater that the legalizer moved more than 100 um from its place
# fails the stage: it left the fence it stands in, as when the fences were
# not found. Repeaters by the slices' ends were moved up to 38 um.
detailed_placement
foreach entry $targets {
  lassign $entry buffer_inst tx ty
  lassign [$buffer_inst getLocation] bx by
  if {abs($bx / double($dbu) - $tx) + abs($by / double($dbu) - $ty) > 100.0} {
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
  puts "Cross row: $count routes on $key"
}
puts "Cross row: [llength $targets] routes, [llength $inserted] repeaters ($buffer_cell, receivers $::env(CROSS_ROW_RECEIVER))"

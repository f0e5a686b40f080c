# Scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place once for the chain order. The flow skips its own first placement
# here because every pin was placed with the floorplan.
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  puts "Scan stitch: first placement of $unplaced cells"
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc inst_xy {inst} {
  return [$inst getLocation]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name for a scan chain"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc port_xy {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Whether a net is held at a constant by a tie cell, directly or through buffers
proc is_constant {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    return 1
  }
  if {[string match BUF* $master]} {
    return [is_constant [[$inst findITerm A] getNet]]
  }
  return 0
}

# Take off the tie cell, and the buffers behind it, that held a scan output low
proc remove_constant_driver {net} {
  set driver [net_driver $net]
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
      remove_constant_driver $input
      odb::dbNet_destroy $input
    }
  }
}

# Order flops in bands of the given height, alternating direction in x
proc snake {insts band descending} {
  set banded {}
  foreach inst $insts {
    lassign [inst_xy $inst] x y
    lappend banded [list [expr {$y / $band}] $x $inst]
  }
  set banded [lsort -integer -index 0 [expr {$descending ? "-decreasing" : "-increasing"}] $banded]
  set order {}
  set row {}
  set current ""
  set flip 0
  foreach entry [concat $banded [list {end 0 {}}]] {
    lassign $entry key x inst
    if {$key ne $current && $row ne ""} {
      foreach item [lsort -integer -index 0 [expr {$flip ? "-decreasing" : "-increasing"}] $row] {
        lappend order [lindex $item 1]
      }
      set row {}
      set flip [expr {!$flip}]
    }
    set current $key
    if {$inst ne ""} {
      lappend row [list $x $inst]
    }
  }
  return $order
}

# Chains that start and end at their own ports: one strip of the flops along
# x for each chain, in the order of the chains' scan_in pins, taken down the
# west half of the strip and back up the east half
proc order_in_strips {block flops chains band} {
  set by_x {}
  foreach inst $flops {
    lappend by_x [list [lindex [inst_xy $inst] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set chain_order {}
  foreach chain $chains {
    lappend chain_order [list [lindex [port_xy $block "scan_in\[$chain\]"] 0] $chain]
  }
  set chain_order [lsort -integer -index 0 $chain_order]
  set count [llength $by_x]
  set strips [llength $chains]
  set orders {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $by_x [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
    set middle [expr {[llength $members] / 2}]
    set west [lmap entry [lrange $members 0 [expr {$middle - 1}]] {lindex $entry 1}]
    set east [lmap entry [lrange $members $middle end] {lindex $entry 1}]
    dict set orders [lindex $chain_order $strip 1] [concat [snake $west $band 1] [snake $east $band 0]]
  }
  return $orders
}

# The clock gate whose output clocks a register, or "" for the clock itself
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Clock-gate units of a group in order along the way, each its mean position
# along and its members in order along
proc gate_units {group} {
  set units {}
  foreach entry $group {
    lassign $entry across along inst
    set gate [clock_gate_of $inst]
    set key [expr {$gate eq "" ? "flop [$inst getName]" : "gate $gate"}]
    dict lappend units $key [list $along $across $inst]
  }
  set placed {}
  dict for {key members} $units {
    set total 0.0
    foreach member $members {
      set total [expr {$total + [lindex $member 0]}]
    }
    lappend placed [list [expr {$total / [llength $members]}] [lsort -real -index 0 $members]]
  }
  return [lsort -real -index 0 $placed]
}

proc unit_flops {unit} {
  return [lmap member [lindex $unit 1] {lindex $member 2}]
}

# Chains that continue from the chains of hardened blocks: every chain runs
# along the way from the blocks' chain ends to the scan_out pins. The flops
# fall into groups across that way where gaps wider than 20 um part them, such
# as the strips beside a row of blocks, and each group gets chains in
# proportion to its flops, so that no chain crosses a gap more than once.
# Within a group, the chains share out the group's clock-gate units along
# the way. With balance set, the chains take equal shares instead.
proc order_along {flops chains head tail band balance} {
  lassign $head head_x head_y
  set dx [expr {double([lindex $tail 0] - $head_x)}]
  set dy [expr {double([lindex $tail 1] - $head_y)}]
  set length [expr {max(hypot($dx, $dy), 1.0)}]
  set keyed {}
  foreach inst $flops {
    lassign [inst_xy $inst] x y
    set along [expr {(($x - $head_x) * $dx + ($y - $head_y) * $dy) / $length}]
    set across [expr {(($y - $head_y) * $dx - ($x - $head_x) * $dy) / $length}]
    lappend keyed [list $across $along $inst]
  }
  set keyed [lsort -real -index 0 $keyed]

  # Groups across the way, the small ones merged into their neighbour
  set gap [expr {20.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set groups {}
  set group {}
  set previous ""
  foreach entry $keyed {
    if {$previous ne "" && [lindex $entry 0] - $previous > $gap} {
      lappend groups $group
      set group {}
    }
    lappend group $entry
    set previous [lindex $entry 0]
  }
  lappend groups $group
  set least [expr {[llength $keyed] / (4 * [llength $chains])}]
  while {[llength $groups] > 1} {
    set smallest 0
    for {set index 1} {$index < [llength $groups]} {incr index} {
      if {[llength [lindex $groups $index]] < [llength [lindex $groups $smallest]]} {
        set smallest $index
      }
    }
    if {[llength [lindex $groups $smallest]] >= $least && [llength $groups] <= [llength $chains]} {
      break
    }
    set other [expr {$smallest == 0 ? 1 : $smallest - 1}]
    if {$smallest > 0 && $smallest < [llength $groups] - 1} {
      set below [lindex $groups $smallest 0 0]
      set above [lindex $groups $smallest end 0]
      if {[lindex $groups [expr {$smallest + 1}] 0 0] - $above < $below - [lindex $groups $other end 0]} {
        set other [expr {$smallest + 1}]
      }
    }
    set first [expr {min($smallest, $other)}]
    set merged [concat [lindex $groups $first] [lindex $groups [expr {$first + 1}]]]
    set groups [lreplace $groups $first [expr {$first + 1}] $merged]
  }

  if {$balance} {
    return [order_balanced $groups $chains]
  }

  # Chains for each group, in proportion to its flops and at least one
  set shares {}
  set left [llength $chains]
  set remaining [llength $keyed]
  foreach group $groups {
    set share [expr {max(1, min($left - ([llength $groups] - [llength $shares] - 1), \
      round(double($left) * [llength $group] / $remaining)))}]
    lappend shares $share
    incr left -$share
    incr remaining -[llength $group]
  }

  # Each chain of a group runs the group's whole length, so that every chain
  # ends beside the scan_out pins. The registers behind one clock gate stay
  # together as a unit in one chain, because a hop between two gated
  # branches crosses their skew and needs hold buffers. Units, and the
  # registers on the ungated clock one by one, go in order along the way,
  # dealt out to the group's chains in turn.
  set orders {}
  set chain_index 0
  foreach group $groups share $shares {
    set group_chains [lrange $chains $chain_index [expr {$chain_index + $share - 1}]]
    foreach chain $group_chains {
      dict set orders $chain {}
    }
    set turn 0
    foreach unit [gate_units $group] {
      set chain [lindex $group_chains [expr {$turn % $share}]]
      dict set orders $chain [concat [dict get $orders $chain] [unit_flops $unit]]
      incr turn
    }
    incr chain_index $share
  }
  return $orders
}

# Balanced chains, where SCAN_BALANCE is 1: every chain takes an equal share
# of the flops, and the chains fill the groups in order across the way. A
# chain that goes on into the next group takes its turn with the others
# from the head end of this one until it holds its part, then runs back to
# the head end and crosses the gap there, so that it crosses once and still
# ends at the scan_out pins. The chains that end in a group share out the
# rest of it along its whole length. The clock-gate units are dealt before
# the ungated registers, which then even out the counts.
proc order_balanced {groups chains} {
  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  set chain_count [llength $chains]

  set orders {}
  foreach chain $chains {
    dict set orders $chain {}
  }
  set group_start 0
  foreach group $groups {
    set group_end [expr {$group_start + [llength $group]}]
    set units [gate_units $group]

    # Take each chain's part of this group from its share in order across
    set run_chain ""
    set dealt {}
    for {set index 0} {$index < $chain_count} {incr index} {
      set first [expr {$index * $count / $chain_count}]
      set last [expr {($index + 1) * $count / $chain_count}]
      set part [expr {min($last, $group_end) - max($first, $group_start)}]
      if {$part <= 0} {
        continue
      }
      if {$last > $group_end} {
        set run_chain [lindex $chains $index]
        set run_size $part
      } else {
        dict set dealt [lindex $chains $index] $part
      }
    }

    # Give the run its turn with the other chains from the head end until
    # it is full, passing over units too large for what is left of it
    if {$run_chain ne ""} {
      set run {}
      set taken 0
      set passed 0
      set rest {}
      foreach unit $units {
        set size [llength [lindex $unit 1]]
        if {$taken + $size <= $run_size && $taken * [dict size $dealt] <= $passed} {
          set run [concat $run [unit_flops $unit]]
          incr taken $size
        } else {
          lappend rest $unit
          incr passed $size
        }
      }
      dict set orders $run_chain [concat [dict get $orders $run_chain] [lreverse $run]]
      set units $rest
    }

    # Deal each unit to the least full chain that it fits, singles last
    set filled {}
    set chain_units {}
    dict for {chain part} $dealt {
      dict set filled $chain 0
      dict set chain_units $chain {}
    }
    foreach singles {0 1} {
      foreach unit $units {
        set size [llength [lindex $unit 1]]
        if {($size == 1) != $singles} {
          continue
        }
        set best ""
        dict for {chain part} $dealt {
          set fits [expr {[dict get $filled $chain] + $size <= $part}]
          set fill [expr {double([dict get $filled $chain]) / $part}]
          if {$best eq "" || $fits > $best_fits || ($fits == $best_fits && $fill < $best_fill)} {
            set best $chain
            set best_fits $fits
            set best_fill $fill
          }
        }
        dict incr filled $best $size
        dict lappend chain_units $best $unit
      }
    }
    dict for {chain members} $chain_units {
      foreach unit [lsort -real -index 0 $members] {
        dict set orders $chain [concat [dict get $orders $chain] [unit_flops $unit]]
      }
    }
    set group_start $group_end
  }
  return $orders
}

# Chains: a clock name followed by its chain numbers, as scan_in[k] and
# scan_out[k]. A chain whose scan_out is held low starts at its scan_in. One
# whose scan_out already ends a hardened block's chain takes the flops of
# this level between that chain's end and scan_out.
set chain_plan $::env(SCAN_CHAINS)
set balance [expr {[info exists ::env(SCAN_BALANCE)] && $::env(SCAN_BALANCE) eq "1"}]
set band [expr {round(2.7 * $dbu)}]
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set stitched 0

foreach {clock chains} $chain_plan {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL"} {
      error "register [get_full_name $cell] not found in the database"
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] == 0} {
    error "no scan flops on clock $clock"
  }

  set heads {}
  set spliced 0
  foreach chain $chains {
    set out_net [port_net $block "scan_out\[$chain\]"]
    if {[is_constant $out_net]} {
      remove_constant_driver $out_net
      dict set heads $chain [port_net $block "scan_in\[$chain\]"]
    } else {
      # The block's chain end keeps its net under a name of its own, and the
      # port gets a new net of the port's name, so that netlist, SPEF and
      # DEF name the same net for each
      set bterm [$block findBTerm "scan_out\[$chain\]"]
      $bterm disconnect
      $out_net rename "scan_hop_$chain"
      $bterm connect [odb::dbNet_create $block "scan_out\[$chain\]"]
      dict set heads $chain $out_net
      incr spliced
    }
  }

  if {$spliced == 0} {
    set orders [order_in_strips $block $flops $chains $band]
  } elseif {$spliced == [llength $chains]} {
    set head_x 0
    set head_y 0
    set tail_x 0
    set tail_y 0
    foreach chain $chains {
      lassign [lrange [[net_driver [dict get $heads $chain]] getAvgXY] 1 2] x y
      set head_x [expr {$head_x + $x}]
      set head_y [expr {$head_y + $y}]
      lassign [port_xy $block "scan_out\[$chain\]"] x y
      set tail_x [expr {$tail_x + $x}]
      set tail_y [expr {$tail_y + $y}]
    }
    set count [llength $chains]
    set orders [order_along $flops $chains \
      [list [expr {$head_x / $count}] [expr {$head_y / $count}]] \
      [list [expr {$tail_x / $count}] [expr {$tail_y / $count}]] $band $balance]
  } else {
    error "the chains on $clock mix ones that start at a port with ones that continue a block's chain"
  }

  foreach chain $chains {
    set order [dict get $orders $chain]

    # Move a synchronizer's first stage off the end of the chain
    set end [expr {[llength $order] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      if {![string match *stage_first* [[lindex $order $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "chain $chain holds only synchronizer first stages"
    }
    if {$index != $end} {
      set moved [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $moved]]
    }

    # Stitch the head, each QN to the next SI, and the last QN to scan_out
    set previous [dict get $heads $chain]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $block [$inst findITerm QN]]
    }
    set last [lindex $order end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect [[$block findBTerm "scan_out\[$chain\]"] getNet]

    puts [format "Scan stitch: chain %d on %s, %d flops, from %s to %s" $chain $clock \
      [llength $order] [[lindex $order 0] getName] [$last getName]]
    incr stitched [llength $order]
  }
}

# Every scan flop must now be on a chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan flop [$inst getName] is on no chain"
  }
}
puts "Scan stitch: $stitched flops on [expr {[llength $chain_plan] / 2}] clocks"

# Floorplan and scan check

# Expected floorplan of each level
# Pin edges, bank columns and the slice row follow the specification's
# floorplan section. The utilization band holds the placed slice to three
# points under and one over the 48% of the routed slice, because the clock
# tree and the repairs after placement only add cells. Halos come from the
# flow settings, and the layout is held to them.
#
#   level        item            expected
set targets {
  cle_slice    utilization     {0.45 0.49}
  cle_slice    max_layer       M6
  cle_slice    chains          {clk {0 1 2 3}}
  cle_slice    north           {bc_* qv_data* ps_* clk rst_n scan_*}
  cle_slice    south           {fill_*}
  cle_slice    west            {}
  cle_slice    east            {}
  cle_slice    bank_columns    {A R180 east  B MX west  C R180 east  D MX west}
  ongole_cle   max_layer       M7
  ongole_cle   chains          {clk {0 1 2 3} hclk {4}}
  ongole_cle   north           {qry_* corr_* clk rst_n}
  ongole_cle   south           {feat_*}
  ongole_cle   west            {ahb_* irq hclk hresetn scan_*}
  ongole_cle   east            {}
  ongole_cle   slices          {count 8 orient R0 channel_max 12.0 max_layer M6 chains {0 1 2 3}}
}

source [file join [file dirname [info script]] scan_trace.tcl]

set faults 0
set checks 0

proc fault {item message} {
  puts "floorplan: $item FAIL: $message"
  incr ::faults
}

proc passed {item message} {
  puts "floorplan: $item ok: $message"
  incr ::checks
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Settings of the flow, as its config.mk exports them
proc read_settings {path} {
  set settings {}
  set file [open $path]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {![string match "export *" [string trim $line]]} {
      continue
    }
    if {![regexp {^\s*export\s+([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
      close $file
      error "$path:$number: unparsed setting: $line"
    }
    dict set settings $name $value
  }
  close $file
  return $settings
}

proc setting {name} {
  if {![dict exists $::settings $name]} {
    error "the flow settings give no $name"
  }
  return [dict get $::settings $name]
}

proc target {item} {
  if {![dict exists $::level_targets $item]} {
    error "no target $item for $::level"
  }
  return [dict get $::level_targets $item]
}

# Read the inputs
set level [require_env CHECK_LEVEL]
set design [require_env CHECK_DESIGN]
set config [require_env CHECK_CONFIG]
if {![file exists $config]} {
  error "missing input $config"
}
set level_targets {}
foreach {target_level item value} $targets {
  if {$target_level eq $level} {
    dict set level_targets $item $value
  }
}
if {[dict size $level_targets] == 0} {
  error "no targets for level $level"
}
set settings [read_settings $config]

# Load the placed design
puts "floorplan: reading $design"
load_layout $design
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$design holds no design"
}
if {[$block getName] ne $level} {
  error "$design holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "floorplan: %s, die %.3f x %.3f um, %d instances" $level [um [$die dx]] [um [$die dy]] \
  [llength [$block getInsts]]]

# Check the routing layers
set max_layer [setting MAX_ROUTING_LAYER]
if {$max_layer ne [target max_layer]} {
  fault routing_layers "MAX_ROUTING_LAYER is $max_layer, the target is [target max_layer]"
} else {
  passed routing_layers "MAX_ROUTING_LAYER $max_layer"
}
set tech [ord::get_db_tech]
set max_level [[$tech findLayer [target max_layer]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $max_level} {
        fault routing_layers "port [$bterm getName] lies on [$layer getName]"
      }
    }
  }
}

# Check the edge of each port
set edge_faults 0
set edge_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach edge {north south west east} {
    foreach pattern [target $edge] {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fault port_edges "port $name has no pin"
    incr edge_faults
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set edges {}
  if {[$box yMax] >= [$die yMax]} { lappend edges north }
  if {[$box yMin] <= [$die yMin]} { lappend edges south }
  if {[$box xMin] <= [$die xMin]} { lappend edges west }
  if {[$box xMax] >= [$die xMax]} { lappend edges east }
  if {$expected eq ""} {
    fault port_edges "port $name has no edge in the targets"
    incr edge_faults
  } elseif {$expected ni $edges} {
    fault port_edges "port $name is on [expr {$edges eq {} ? "no edge" : $edges}], not $expected"
    incr edge_faults
  }
  incr edge_count
}
if {$edge_faults == 0} {
  passed port_edges "$edge_count ports on their edges"
}

# Check the slice's utilization
if {[dict exists $level_targets utilization]} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  lassign [target utilization] low high
  set message [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), band %.0f%% to %.0f%%" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $low}] [expr {100 * $high}]]
  if {$utilization < $low || $utilization > $high} {
    fault utilization $message
  } else {
    passed utilization $message
  }
}

# Check the macro halos
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fault halos "no macros placed"
}
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
set halo_faults 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
      fault halos "row [$row getName] enters the halo of [$macro getName]"
      incr halo_faults
      break
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [$inst isPlaced] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      fault halos "[$inst getName] is placed in the halo of [$macro getName]"
      incr halo_faults
      break
    }
  }
}
if {$halo_faults == 0} {
  passed halos [format "%d macros keep rows and cells %.2f x %.2f um away" [llength $macros] \
    [um $halo_x] [um $halo_y]]
}

# Check the macros' placement
set macro_faults 0
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault macros "$name is [$macro getPlacementStatus], not fixed"
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault macros "$name lies outside the core"
    incr macro_faults
  }
  foreach other $macros {
    if {$other ne $macro && [overlaps [$other getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      fault macros "$name overlaps [$other getName]"
      incr macro_faults
    }
  }
  set off_track 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      fault macros "no tracks on [$layer getName] for the pins of $name"
      incr macro_faults
      break
    }
    set pin_box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      lassign [$grid getGridPatternY 0] origin count step
    } else {
      set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      lassign [$grid getGridPatternX 0] origin count step
    }
    if {($centre - $origin) % $step != 0} {
      incr off_track
    }
  }
  if {$off_track > 0} {
    fault macros "$off_track pins of $name are off their tracks"
    incr macro_faults
  }
}
if {$macro_faults == 0} {
  passed macros "[llength $macros] macros fixed inside the core, apart, with their pins on the tracks"
}

# Check the supplies
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend open_supplies "[$inst getName]/[pin_name $iterm]"
    }
  }
}
if {[llength $open_supplies] > 0} {
  fault supplies "[llength $open_supplies] supply pins unconnected, first [lrange $open_supplies 0 4]"
}
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [$net getName]
    if {[catch {check_power_grid -net [$net getName]} message] || $message != 1} {
      fault supplies "the grid of [$net getName] is not in one piece: $message"
    }
  }
}
if {[llength $supply_nets] == 0} {
  fault supplies "no supply nets"
} elseif {[llength $open_supplies] == 0} {
  passed supplies "every supply pin on [join $supply_nets { and }], each grid in one piece"
}

# Check the bank columns
if {[dict exists $level_targets bank_columns]} {
  set banks {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "fakeram_256x128"} {
      lappend banks [list [[$macro getBBox] xMin] $macro]
    }
  }
  set columns {}
  foreach entry [lsort -integer -index 0 $banks] {
    dict lappend columns [lindex $entry 0] [lindex $entry 1]
  }
  set column_targets [target bank_columns]
  if {[dict size $columns] != [llength $column_targets] / 3} {
    fault bank_columns "[llength $banks] banks stand in [dict size $columns] columns, not [expr {[llength $column_targets] / 3}]"
  } else {
    set column_faults 0
    foreach {x members} $columns {name orient side} $column_targets {
      if {[llength $members] != 2} {
        fault bank_columns "column $name holds [llength $members] banks"
        incr column_faults
      }
      foreach bank $members {
        set box [$bank getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_x 0
        set pin_count 0
        foreach iterm [$bank getITerms] {
          if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
          }
          set pin_box [$iterm getBBox]
          incr pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
          incr pin_count
        }
        set pin_side [expr {$pin_x / max($pin_count, 1) > $centre ? "east" : "west"}]
        if {[$bank getOrient] ne $orient || $pin_side ne $side} {
          fault bank_columns "[$bank getName] in column $name is [$bank getOrient] with its pins $pin_side, not $orient with pins $side"
          incr column_faults
        }
      }
    }
    if {$column_faults == 0} {
      passed bank_columns "[llength $banks] banks in columns [join [lmap {name orient side} $column_targets {format "%s %s" $name $orient}] {, }]"
    }
  }
}

# Check the slice row
if {[dict exists $level_targets slices]} {
  set slice_targets [target slices]
  set slices {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "cle_slice"} {
      if {![regexp {([0-9]+)} [$macro getName] -> index]} {
        fault slices "slice [$macro getName] has no index in its name"
        continue
      }
      lappend slices [list [[$macro getBBox] xMin] $index $macro]
    }
  }
  set slices [lsort -integer -index 0 $slices]
  set order [lmap entry $slices {lindex $entry 1}]
  set count [dict get $slice_targets count]
  set expected_order {}
  for {set index 0} {$index < $count} {incr index} {
    lappend expected_order $index
  }
  set slice_faults 0
  if {$order ne $expected_order} {
    fault slices "slices west to east are $order, not 0 to [expr {$count - 1}]"
    incr slice_faults
  }
  set widest 0.0
  set previous ""
  foreach entry $slices {
    set slice [lindex $entry 2]
    if {[$slice getOrient] ne [dict get $slice_targets orient]} {
      fault slices "[$slice getName] is [$slice getOrient]"
      incr slice_faults
    }
    if {$previous ne ""} {
      set box [$slice getBBox]
      set last [$previous getBBox]
      if {[$box yMin] != [$last yMin]} {
        fault slices "[$slice getName] is not in the row of [$previous getName]"
        incr slice_faults
      }
      set channel [um [expr {[$box xMin] - [$last xMax]}]]
      set widest [expr {max($widest, $channel)}]
      if {$channel <= 0 || $channel > [dict get $slice_targets channel_max]} {
        fault slices [format "channel of %.3f um between %s and %s" $channel [$previous getName] [$slice getName]]
        incr slice_faults
      }

      # Find a keep-out over the channel
      set covered 0
      foreach blockage [$block getBlockages] {
        set blockage_box [$blockage getBBox]
        if {[$blockage_box xMin] <= [$last xMax] && [$blockage_box xMax] >= [$box xMin]} {
          set covered 1
        }
      }
      if {!$covered} {
        fault slices "no placement keep-out over the channel east of [$previous getName]"
        incr slice_faults
      }
    }
    set previous $slice
  }

  # Check the slice's layers
  set slice_master [[ord::get_db] findMaster cle_slice]
  set slice_level [[$tech findLayer [dict get $slice_targets max_layer]] getRoutingLevel]
  foreach mterm [$slice_master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $slice_level} {
          fault slices "slice pin [$mterm getName] lies on [[$box getTechLayer] getName]"
          incr slice_faults
        }
      }
    }
  }
  foreach box [$slice_master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $slice_level} {
      fault slices "slice blockage on [[$box getTechLayer] getName]"
      incr slice_faults
      break
    }
  }
  if {$slice_faults == 0} {
    passed slices [format "%d slices in one row west to east, %s, channels up to %.3f um, slice layers up to %s" \
      [llength $slices] [dict get $slice_targets orient] $widest [dict get $slice_targets max_layer]]
  }

  # Check the data bits over each slice
  set bit_faults 0
  set offset 0.0
  foreach entry $slices {
    lassign $entry - index slice
    set box [$slice getBBox]
    foreach {port pin} {qry_data qv_data feat_data fill_data} {
      for {set bit 0} {$bit < 64} {incr bit} {
        set bterm [$block findBTerm "$port\[[expr {64 * $index + $bit}]\]"]
        if {$bterm eq "NULL"} {
          fault port_bits "no port $port\[[expr {64 * $index + $bit}]\]"
          incr bit_faults
          continue
        }
        set port_box [[lindex [$bterm getBPins] 0] getBBox]
        set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
        if {$port_x < [$box xMin] || $port_x > [$box xMax]} {
          fault port_bits "[$bterm getName] is not over or under [$slice getName]"
          incr bit_faults
        }
        set pin_box [[$slice findITerm "$pin\[$bit\]"] getBBox]
        set offset [expr {max($offset, abs([um [expr {$port_x - ([$pin_box xMin] + [$pin_box xMax]) / 2}]]))}]
      }
    }
  }
  if {$bit_faults == 0} {
    passed port_bits [format "qry_data and feat_data bits over and under their slices, at most %.3f um from the slice pin" $offset]
  }
}

# Check the scan flops
set chain_setting [setting SCAN_CHAINS]
if {$chain_setting ne [target chains]} {
  fault scan_chains "SCAN_CHAINS is {$chain_setting}, the target is {[target chains]}"
}
set registers 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_register $master]} {
    incr registers
    if {![is_scan_flop $master]} {
      lappend unscanned [$inst getName]
    }
  }
}
if {[llength $unscanned] > 0} {
  fault scan_flops "[llength $unscanned] registers are no scan flops, first [lrange $unscanned 0 4]"
} else {
  passed scan_flops "all $registers registers are scan flops"
}

# Count the chains against the scan ports
set chain_count 0
foreach {clock chains} [target chains] {
  incr chain_count [llength $chains]
}
set port_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
if {$port_count != $chain_count} {
  fault scan_chains "$port_count scan_in ports for $chain_count chains"
}

# Trace each chain on its clock
set on_chain [dict create]
foreach {clock chains} [target chains] {
  foreach chain $chains {
    set trace [trace_chain $block $chain $clock $on_chain]
    set flops [dict get $trace flops]
    set blocks [lmap entry [dict get $trace blocks] {lindex $entry 0}]
    set chain_fault [dict get $trace fault]
    foreach flop $flops {
      dict set on_chain $flop $chain
    }
    set through [expr {[dict exists $level_targets slices] ? [dict get [target slices] chains] : {}}]
    if {$chain_fault eq "" && $chain in $through} {
      if {$blocks ne $expected_order} {
        set chain_fault "runs through the slices [expr {$blocks eq {} ? "none" : $blocks}], not $expected_order"
      }
    } elseif {$chain_fault eq "" && [llength $blocks] > 0} {
      set chain_fault "runs through the slices $blocks"
    }

    # A synchronizer's first stage is the stage_first register of its wrapper
    set last [lindex $flops end]
    if {$chain_fault eq "" && $last ne "" && [string match *stage_first* [$last getName]]} {
      set chain_fault "ends on the synchronizer stage [$last getName]"
    }
    if {$chain_fault eq "" && [llength $flops] == 0 && [llength $blocks] == 0} {
      set chain_fault "holds no flop"
    }
    if {$chain_fault ne ""} {
      fault scan_chain_$chain "chain on $clock $chain_fault"
    } else {
      passed scan_chain_$chain [format "%s, %s%d flops of this level, %d inversions here, ends on %s" $clock \
        [expr {[llength $blocks] > 0 ? "slices $blocks then " : ""}] [llength $flops] \
        [dict get $trace inversions] [expr {$last eq "" ? "a slice" : [$last getName]}]]
    }
  }
}

# Find scan flops on no chain
set scan_flops 0
set off_chain {}
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    incr scan_flops
    if {![dict exists $on_chain $inst]} {
      lappend off_chain [$inst getName]
    }
  }
}
if {[llength $off_chain] > 0} {
  fault scan_chains "[llength $off_chain] scan flops on no chain, first [lrange $off_chain 0 4]"
} else {
  passed scan_chains "$scan_flops scan flops on $chain_count chains"
}

# Report the verdict
if {$faults > 0} {
  puts "FLOORPLAN CHECK FAIL: $level, $faults faults in [expr {$checks + $faults}] checks"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $level, $checks checks"
exit 0

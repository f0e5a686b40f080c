# B0 ECO of one routed A0 level

proc b0_fail {message} {
  puts "B0 ECO: ERROR: $message"
  exit 1
}

proc b0_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    b0_fail "the setting $name is missing"
  }
  return $default
}

proc b0_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    b0_fail "missing or empty file $path"
  }
  return $path
}

set a0 [b0_env B0_A0_RESULTS]
set a0_odb [b0_file $a0/6_final.odb]
set a0_spef [b0_file $a0/6_final.spef]
set b0_sdc [b0_file [b0_env B0_SDC]]
set b0_mode [b0_env B0_MODE merged]
set hold_margin [b0_env B0_HOLD_MARGIN 4]
set setup_margin [b0_env B0_SETUP_MARGIN 0]
set slew_margin [b0_env B0_SLEW_MARGIN 3]
set budget_pct [b0_env B0_BUDGET_PCT 3]
# Options that keep the repairs to as few cells as they can, where the layout
# tool offers them (tools/tools.mk)
set hold_args [expr {[info exists ::env(B0_HOLD_ARGS)] ? $::env(B0_HOLD_ARGS) : ""}]
set repair_args [expr {[info exists ::env(B0_REPAIR_ARGS)] ? $::env(B0_REPAIR_ARGS) : ""}]
set out_dir [b0_env RESULTS_DIR]
set report [b0_env B0_REPORT $out_dir/b0_eco.txt]
set b0_corners [b0_env CORNERS]
if {[lsort $b0_corners] ne {fast slow}} {
  b0_fail "the ECO repairs at both corners: CORNERS must be 'slow fast', not '$b0_corners'"
}
if {[file normalize $out_dir] eq [file normalize $a0]} {
  b0_fail "RESULTS_DIR is A0's own folder; the ECO writes only to its B0 folder"
}
file mkdir $out_dir
foreach stale {6_1_fill.odb 6_1_fill.sdc 6_final.sdc b0_eco.def} {
  file delete -force $out_dir/$stale
}
file delete -force $report

# Load A0
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $a0_odb
set block [ord::get_db_block]
set design [$block getName]

# B0's constraints behind the built tree. One session holds both corners, so
# the macros take both derates (SIGNOFF_ROLE any): the slow corner's late one
# and the fast corner's early one, as in the flow.
set ::env(SDC_MODE) $b0_mode
set ::env(SIGNOFF_ROLE) any
set ::clock_tree_built 1
read_sdc $b0_sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner $b0_corners {
  read_spef -corner $corner $a0_spef
}

# The flow's own settings for repair and legalization: cells it may not use
# (the scan flops and clock gates among them, so no flop can be added), the
# routing layers, and the detailed placement's padding
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}

proc b0_timing {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set holds [sta::endpoint_violation_count min]
  set setups [sta::endpoint_violation_count max]
  puts [format "B0 ECO: %s: setup WNS %.2f ps (%d ends), hold WNS %.2f ps (%d ends), %d slew violations" \
    $label $setup $setups $hold $holds $slew]
  return [list $setup $hold $slew $holds $setups]
}

# What A0 holds, to judge the ECO by
# Instances with a signal pin are the level's instances, as sign-off counts
# them; fill, taps and decaps are left out.
proc b0_has_signal {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

# Clock nets and the cells of the tree: the drivers of clock nets (buffers,
# inverters and gates) and the cells that they clock (flops, gates, banks)
proc b0_clock_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  return $nets
}

proc b0_wire_text {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return "no wire"
  }
  set words {}
  set count [$wire count]
  for {set i 0} {$i < $count} {incr i} {
    lappend words "[$wire getOpcode $i]:[$wire getCoord $i]"
  }
  return $words
}

proc b0_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set a0_insts {}
set a0_status {}
set a0_signal 0
set a0_flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  dict set a0_insts $name [list [$master getName] [$inst getLocation] [$inst getOrient]]
  dict set a0_status $name [$inst getPlacementStatus]
  if {[b0_has_signal $inst]} {
    incr a0_signal
  }
  if {[$master isSequential]} {
    incr a0_flops
  }
}
set budget [expr {int(floor($a0_signal * $budget_pct / 100.0))}]

# dont_touch marks of A0, given back before the database is written
set a0_dont_touch_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set a0_dont_touch_insts [$inst getName] 1
  }
}
set a0_dont_touch_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    dict set a0_dont_touch_nets [$net getName] 1
  }
}

set clock_wires {}
set clock_cells {}
foreach net [b0_clock_nets $block] {
  dict set clock_wires [$net getName] [list [b0_net_pins $net] [b0_wire_text $net]]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    dict set clock_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
# The tree, its sinks and the banks stay as they are: no repair may resize,
# move or remove them
foreach name [dict keys $clock_cells] {
  [$block findInst $name] setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    $inst setDoNotTouch 1
  }
}
puts "B0 ECO: $design holds $a0_signal instances ($a0_flops flops); the budget is $budget_pct% of them, $budget"
puts "B0 ECO: [dict size $clock_wires] clock nets and [dict size $clock_cells] cells on them are kept"

# Nets and pins of each instance before the repair, to find what changed
proc b0_inst_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne ""} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
set a0_inst_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set a0_inst_nets [$inst getName] [b0_inst_nets $inst]
  }
}

set before [b0_timing "A0 with B0 constraints"]

# What the repair changed
proc b0_changes {block a0_insts} {
  set added {}
  set resized {}
  set removed {}
  set present {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $a0_insts $name]} {
      lappend added $name
    } elseif {[lindex [dict get $a0_insts $name] 0] ne [$master getName]} {
      lappend resized $name
    }
  }
  foreach name [dict keys $a0_insts] {
    if {![dict exists $present $name]} {
      lappend removed $name
    }
  }
  return [list $added $resized $removed]
}


# Every A0 cell keeps its place, so that [frozen] placement holds (the banks
# among them): a resized cell must fit where it stands, among A0's cells in
# their A0 places. One that has grown into a neighbour or out of its row
# takes its A0 cell back and is kept from sizing, and the repairs run again
# to mend its net another way (a buffer or another size).
proc b0_row_index {block a0_insts} {
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set index [dict create tall {}]
  foreach inst [$block getInsts] {
    # A0's cells only: the new ones are placed after
    if {[[$inst getMaster] isFiller] || ![dict exists $a0_insts [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set cell [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
    if {[$box yMax] - [$box yMin] > $height} {
      dict lappend index tall $cell
    } else {
      dict lappend index [$box yMin] $cell
    }
  }
  return $index
}

proc b0_fits {block inst index} {
  set box [$inst getBBox]
  set x1 [$box xMin]
  set x2 [$box xMax]
  set y1 [$box yMin]
  set y2 [$box yMax]
  set name [$inst getName]
  # Inside one row
  set inside 0
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r yMin] <= $y1 && [$r yMax] >= $y2 && [$r xMin] <= $x1 && [$r xMax] >= $x2} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  # Clear of every other cell of its row, and of the taller cells (banks)
  set cells [dict get $index tall]
  if {[dict exists $index $y1]} {
    set cells [concat $cells [dict get $index $y1]]
  }
  foreach cell $cells {
    lassign $cell a1 a2 b1 b2 other
    if {$other ne $name && $a1 < $x2 && $a2 > $x1 && $b1 < $y2 && $b2 > $y1} {
      return 0
    }
  }
  return 1
}

proc b0_repair {hold_margin setup_margin slew_margin hold_args skips} {
  repair_design -slew_margin $slew_margin
  b0_timing "after repair_design"
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$hold_args {*}$skips
  b0_timing "after hold repair"
  # Setup stays met: repair what the hold cells took, by sizing and buffers
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin {*}$skips
    b0_timing "after setup repair"
  }
}

# Repair
remove_fillers
global_route -start_incremental

# 120 ps transition on data nets (clock nets are dont_touch and frozen), then
# hold at 10 ps of uncertainty plus the margin, keeping setup. No cell is
# moved, no logic is rebuilt or cloned, no buffer taken out and the tree is
# left alone (-skip_last_gasp), so that only added and resized cells differ.
set skips [concat {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp} $repair_args]
set kept_sizes {}
set rounds 6
for {set round 1} {1} {incr round} {
  b0_repair $hold_margin $setup_margin $slew_margin $hold_args $skips
  lassign [b0_changes $block $a0_insts] added resized removed
  # The sizer makes room for a larger cell by moving it or its neighbours:
  # every A0 cell goes back to its A0 place first
  set shifted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $a0_insts $name]} {
      continue
    }
    lassign [dict get $a0_insts $name] - location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      $inst setLocationOrient $orient
      $inst setLocation {*}$location
      incr shifted
    }
  }
  # A resized cell that then overlaps a neighbour or leaves its row takes
  # its A0 cell back
  set index [b0_row_index $block $a0_insts]
  set misfits {}
  foreach name $resized {
    if {![b0_fits $block [$block findInst $name] $index]} {
      lappend misfits $name
    }
  }
  puts "B0 ECO: round $round: $shifted A0 cells put back in their places, [llength $misfits] resized cells do not fit there"
  if {[llength $misfits] == 0} {
    break
  }
  if {$round == $rounds} {
    b0_fail "after $round rounds [llength $misfits] resized cells still do not fit in place: [lrange $misfits 0 9]"
  }
  foreach name $misfits {
    set inst [$block findInst $name]
    $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $a0_insts $name] 0]]
    $inst setDoNotTouch 1
    lappend kept_sizes $name
  }
  puts "B0 ECO: round $round: these keep their A0 cells and are repaired around: $misfits"
}
puts "B0 ECO: repair added [llength $added], resized [llength $resized], removed [llength $removed] instances"

# Legalize: every cell but the new and resized ones LOCKED, so that only
# those move; then each takes its status back
set free {}
foreach name [concat $added $resized] {
  dict set free $name 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $free $name] && [dict exists $a0_status $name]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $a0_status $name]} {
    $inst setPlacementStatus [dict get $a0_status $name]
  } elseif {[$inst getPlacementStatus] ni {PLACED}} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Start cells that moved (only resized ones can)
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $a0_insts $name]} {
    lassign [dict get $a0_insts $name] - location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
  }
}

# Nets whose pins changed or moved lose their wires and are routed again:
# the nets of new, resized, moved and removed cells
set touched {}
foreach name [concat $added $resized $moved] {
  set inst [$block findInst $name]
  foreach net [b0_inst_nets $inst] {
    dict set touched $net 1
  }
}
foreach name $removed {
  foreach net [dict get $a0_inst_nets $name] {
    dict set touched $net 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  if {[dict exists $clock_wires $name]} {
    b0_fail "the clock net $name has a changed or moved pin"
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "B0 ECO: [dict size $touched] nets touched, $destroyed wires taken off for rerouting"
global_route -end_incremental

# Detailed route. On a routed block the router can stop with DRT-1231 (a pin
# without access point) on nets that were not touched: their wires and those
# of the nets around the changed cells are then taken off too, and the route
# runs once more.
proc b0_neighbour_nets {block names clock_wires reach} {
  set nets {}
  set boxes {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    lappend boxes [$inst getBBox]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    foreach near $boxes {
      if {[$box xMax] >= [$near xMin] - $reach && [$box xMin] <= [$near xMax] + $reach &&
          [$box yMax] >= [$near yMin] - $reach && [$box yMin] <= [$near yMax] + $reach} {
        foreach net [b0_inst_nets $inst] {
          if {![dict exists $clock_wires $net]} {
            dict set nets $net 1
          }
        }
        break
      }
    }
  }
  return [dict keys $nets]
}

set route_args {}
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}
# The router leaves FIXED wires where they are: the clock nets are FIXED for
# the route and take their own wire type back after it
set clock_wire_types {}
foreach name [dict keys $clock_wires] {
  set net [$block findNet $name]
  dict set clock_wire_types $name [$net getWireType]
  $net setWireType FIXED
}
set routed 0
for {set round 1} {$round <= 3 && !$routed} {incr round} {
  set drc_file $::env(REPORTS_DIR)/b0_eco_drc.rpt
  file delete -force $drc_file
  if {![catch {detailed_route -output_drc $drc_file -verbose 1 {*}$route_args} message]} {
    set routed 1
    if {[file exists $drc_file] && [file size $drc_file] > 0} {
      b0_fail "the detailed route left violations: $drc_file"
    }
    break
  }
  puts "B0 ECO: detailed route round $round stopped: $message"
  if {![string match *DRT-1231* $message] || $round == 3} {
    b0_fail "detailed route failed: $message"
  }
  # Nets named in the message, and the nets around the changed cells
  set again {}
  foreach word [regexp -all -inline {[^\s'\"]+} $message] {
    set net [$block findNet $word]
    if {$net ne "NULL" && $net ne "" && ![dict exists $clock_wires $word]} {
      lappend again $word
    }
    if {[regexp {^(.+)/[^/]+$} $word -> inst_name]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && $inst ne ""} {
        foreach name [b0_inst_nets $inst] {
          if {![dict exists $clock_wires $name]} {
            lappend again $name
          }
        }
      }
    }
  }
  set reach [expr {2 * $round * [$block getDbUnitsPerMicron]}]
  set again [lsort -unique [concat $again [b0_neighbour_nets $block [concat $added $resized $moved] $clock_wires $reach]]]
  global_route -start_incremental
  foreach name $again {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "B0 ECO: [llength $again] more nets taken off for round [expr {$round + 1}]"
}

dict for {name type} $clock_wire_types {
  [$block findNet $name] setWireType $type
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Judge the ECO
# Clock tree: every clock net keeps its pins and its wiring, and every cell
# on it its master and place
set clock_changes {}
dict for {name was} $clock_wires {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    lappend clock_changes "$name is gone"
    continue
  }
  lassign $was pins wiring
  if {[b0_net_pins $net] ne $pins} {
    lappend clock_changes "$name changed its pins"
  } elseif {[b0_wire_text $net] ne $wiring} {
    lappend clock_changes "$name changed its wiring"
  }
}
dict for {name was} $clock_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    lappend clock_changes "$name is gone"
  } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $was} {
    lappend clock_changes "$name was resized or moved"
  }
}
foreach net [b0_clock_nets $block] {
  if {![dict exists $clock_wires [$net getName]]} {
    lappend clock_changes "[$net getName] is a new clock net"
  }
}

set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    incr flops
  }
}

lassign [b0_changes $block $a0_insts] added resized removed
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $a0_insts $name]} {
    lassign [dict get $a0_insts $name] - location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
  }
}
set changed {}
foreach name [concat $added $resized $moved $removed] {
  dict set changed $name 1
}
set changed_count [dict size $changed]
set changed_pct [expr {100.0 * $changed_count / $a0_signal}]
set moved_only 0
foreach name $moved {
  if {$name ni $resized} {
    incr moved_only
  }
}

# The marks that held the tree and the kept sizes go, as in A0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && ![dict exists $a0_dont_touch_insts [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && ![dict exists $a0_dont_touch_nets [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# Database, DEF and constraints of B0, written before the extraction below
orfs_write_db $out_dir/6_1_fill.odb
write_def $out_dir/b0_eco.def
orfs_write_sdc $out_dir/6_1_fill.sdc
file copy -force $out_dir/6_1_fill.sdc $out_dir/6_final.sdc

# Timing of the routed B0 level, extracted afresh, one corner at a time for
# the SPEF as the closing notes advise
if {[env_var_exists_and_non_empty RCX_RULES]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(REPORTS_DIR)/b0_eco.spef
  write_spef $spef
  foreach corner $b0_corners {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted afresh ($::env(RCX_RULES))"
} else {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routes"
}
lassign [b0_timing "B0 routed"] setup hold slew holds setups

set out [open $report w]
puts $out "level: $design"
puts $out "mode: $b0_mode"
puts $out "sdc: $b0_sdc"
puts $out "start: $a0_odb"
puts $out "parasitics: $parasitics"
puts $out "instances_a0: $a0_signal"
puts $out "budget_pct: $budget_pct"
puts $out "budget_instances: $budget"
puts $out "added: [llength $added]"
puts $out "resized: [llength $resized]"
puts $out "moved: [llength $moved]"
puts $out "moved_not_resized: $moved_only"
puts $out "removed: [llength $removed]"
puts $out "kept_sizes: [llength $kept_sizes]"
puts $out "changed_instances: $changed_count"
puts $out [format "changed_pct: %.3f" $changed_pct]
puts $out "flops_a0: $a0_flops"
puts $out "flops_b0: $flops"
puts $out "clock_changes: [llength $clock_changes]"
puts $out [format "setup_wns_ps: %.2f" $setup]
puts $out [format "hold_wns_ps: %.2f" $hold]
puts $out "setup_violating_endpoints: $setups"
puts $out "hold_violating_endpoints: $holds"
puts $out "slew_violations: $slew"
puts $out "added_names: [lsort $added]"
puts $out "resized_names: [lsort $resized]"
puts $out "moved_names: [lsort $moved]"
puts $out "removed_names: [lsort $removed]"
close $out
puts "B0 ECO: report $report"
set fh [open $report r]
puts [read $fh]
close $fh

# Failures: over budget, a new flop, a changed clock tree, a removed cell,
# setup or hold missed, a slew over the limit. The database is written
# already, so that a failed ECO can be looked at.
set faults {}
if {$changed_count > $budget} {
  lappend faults "$changed_count instances changed, over the budget of $budget ($budget_pct% of $a0_signal)"
}
if {$flops != $a0_flops} {
  lappend faults "the flops went from $a0_flops to $flops"
}
foreach change [lrange $clock_changes 0 19] {
  lappend faults "clock tree: $change"
}
if {[llength $removed] > 0} {
  lappend faults "[llength $removed] A0 cells were removed"
}
if {[llength $moved] > 0} {
  lappend faults "[llength $moved] A0 cells moved ([lrange $moved 0 9]); the frozen placement keeps them"
}
if {$setup < 0} {
  lappend faults [format "setup misses by %.2f ps after the ECO" [expr {-$setup}]]
}
if {$hold < 0} {
  lappend faults [format "hold misses by %.2f ps at 10 ps of uncertainty after the ECO" [expr {-$hold}]]
}
if {$slew > 0} {
  lappend faults "$slew pins exceed the 120 ps transition after the ECO"
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "B0 ECO: FAULT: $fault"
  }
  b0_fail "the ECO breaks [llength $faults] of its rules"
}
puts "B0 ECO: $design done, $changed_count instances changed ([format %.2f $changed_pct]% of $a0_signal)"

# Layout targets check

# Targets of each finished level that sign-off does not measure. The
# utilization band is the 48% target of the routed slice, two points each way.
#
#   level        item              limit
set targets {
  cle_slice    utilization       {0.46 0.50}
  cle_slice    slvt_share        0.25
  cle_slice    hold_area_share   0.10
  ongole_cle   channel_max       12.0
  ongole_cle   slvt_share        0.25
  ongole_cle   hold_area_share   0.08
}

# Hold buffers are the cells that the flow's hold repair inserts, named hold
# and a number (hold10599). The RTL's own registers named hold are flops and
# are told apart by their cell.
set hold_name {^hold[0-9]+$}
set hold_cells {^(BUF|HB)}

# Cells without logic count neither for the shares nor for the cell area
set physical_cells {^(TAPCELL|FILLER|DECAP)}

source [file join [file dirname [info script]] scan_trace.tcl]

set faults 0
set checks 0

proc fault {item message} {
  puts "targets: $item FAIL: $message"
  incr ::faults
}

proc passed {item message} {
  puts "targets: $item ok: $message"
  incr ::checks
}

proc um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# Read the inputs
foreach name {CHECK_LEVEL CHECK_DESIGN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set level $::env(CHECK_LEVEL)
set design $::env(CHECK_DESIGN)
set level_targets {}
foreach {target_level item value} $targets {
  if {$target_level eq $level} {
    dict set level_targets $item $value
  }
}
if {[dict size $level_targets] == 0} {
  error "no targets for level $level"
}

# Load the finished level
puts "targets: reading $design"
load_layout $design
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$design holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]

# Count cells and areas
set logic_cells 0
set logic_area 0.0
set tap_area 0.0
set fill_area 0.0
set macro_area 0.0
set slvt_cells 0
set hold_buffers 0
set hold_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [um2 $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[regexp $physical_cells $name]} {
    set fill_area [expr {$fill_area + $area}]
    continue
  }
  incr logic_cells
  set logic_area [expr {$logic_area + $area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
  if {[regexp $hold_name [$inst getName]] && [regexp $hold_cells $name]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$logic_cells == 0} {
  error "$design holds no logic cells"
}
if {$unplaced > 0} {
  fault placement "$unplaced cells are not placed"
}
puts [format "targets: %s, %d logic cells of %.1f um2, taps %.1f um2, fill %.1f um2, macros %.1f um2" \
  $level $logic_cells $logic_area $tap_area $fill_area $macro_area]

# Check the utilization, fill left out
if {[dict exists $level_targets utilization]} {
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set utilization [expr {($logic_area + $tap_area + $macro_area) / $core_area}]
  lassign [dict get $level_targets utilization] low high
  set message [format "%.1f%% of a %.0f um2 core, band %.0f%% to %.0f%%" [expr {100 * $utilization}] \
    $core_area [expr {100 * $low}] [expr {100 * $high}]]
  if {$utilization < $low || $utilization > $high} {
    fault utilization $message
  } else {
    passed utilization $message
  }
}

# Check the channels between the slices
if {[dict exists $level_targets channel_max]} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cle_slice"} {
      lappend slices [list [[$inst getBBox] xMin] $inst]
    }
  }
  set slices [lsort -integer -index 0 $slices]
  if {[llength $slices] < 2} {
    fault channels "[llength $slices] slices placed"
  } else {
    set widest 0.0
    for {set index 1} {$index < [llength $slices]} {incr index} {
      set west [[lindex $slices [expr {$index - 1}] 1] getBBox]
      set east [[lindex $slices $index 1] getBBox]
      set widest [expr {max($widest, ([$east xMin] - [$west xMax]) / double($dbu))}]
    }
    set message [format "widest channel %.3f um, limit %.1f um" $widest [dict get $level_targets channel_max]]
    if {$widest > [dict get $level_targets channel_max]} {
      fault channels $message
    } else {
      passed channels $message
    }
  }
}

# Check the SLVT share
set share [expr {double($slvt_cells) / $logic_cells}]
set message [format "%d of %d cells, %.1f%%, limit %.0f%%" $slvt_cells $logic_cells [expr {100 * $share}] \
  [expr {100 * [dict get $level_targets slvt_share]}]]
if {$share > [dict get $level_targets slvt_share]} {
  fault slvt_share $message
} else {
  passed slvt_share $message
}

# Check the hold buffer share
set share [expr {$hold_area / $logic_area}]
set message [format "%d buffers of %.1f um2, %.2f%% of the cell area, limit %.0f%%" $hold_buffers $hold_area \
  [expr {100 * $share}] [expr {100 * [dict get $level_targets hold_area_share]}]]
if {$share >= [dict get $level_targets hold_area_share]} {
  fault hold_buffers $message
} else {
  passed hold_buffers $message
}

# Report the verdict
if {$faults > 0} {
  puts "TARGETS CHECK FAIL: $level, $faults faults in [expr {$checks + $faults}] checks"
  exit 1
}
puts "TARGETS CHECK PASS: $level, $checks checks"
exit 0

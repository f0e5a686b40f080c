# SLVT share of the grade's routed top

# The routed repair may use SLVT cells until the top holds more than the
# specification's 25% of its logic cells. Cells with the most setup slack are
# swapped to the LVT cell of the same footprint, which keeps every wire, until
# the share is at VT_SHARE_TARGET. An LVT cell is slower at every corner, so
# hold only gains; a swap is taken back where the setup slack through the
# cell falls under VT_SHARE_KEEP_PS.
set share_target $::env(VT_SHARE_TARGET)
set keep_slack $::env(VT_SHARE_KEEP_PS)
set block [ord::get_db_block]
set db [ord::get_db]

# Count logic cells as the targets check does
set logic_cells 0
set slvt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL $name]} {
    lappend slvt $inst
  }
}
set limit [expr {int(floor($share_target * $logic_cells))}]
set excess [expr {[llength $slvt] - $limit}]
puts [format "SLVT share: %d of %d logic cells, %.2f%%, aim %.1f%%" [llength $slvt] $logic_cells \
  [expr {100.0 * [llength $slvt] / $logic_cells}] [expr {100.0 * $share_target}]]
if {$excess <= 0} {
  puts "SLVT share: within the aim, no cell swapped"
  return
}

# Worst setup slack through a cell, in ps
proc cell_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Rank the SLVT cells that have an LVT twin and drive no clock net
set ranked {}
foreach inst $slvt {
  set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
  if {$twin eq "NULL"} {
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    continue
  }
  lappend ranked [list [cell_slack $inst] $inst $twin]
}
set ranked [lsort -real -decreasing -index 0 $ranked]

# Swap in rounds, the most slack first, and take back what falls short
set swapped {}
set next 0
set round 0
while {$excess > 0 && $next < [llength $ranked] && $round < 10} {
  incr round
  set batch {}
  while {[llength $batch] < $excess && $next < [llength $ranked]} {
    lassign [lindex $ranked $next] slack inst twin
    incr next
    if {$slack < 2 * $keep_slack} {
      set next [llength $ranked]
      break
    }
    set original [$inst getMaster]
    $inst swapMaster $twin
    lappend batch [list $inst $original]
  }
  set taken_back 0
  foreach entry $batch {
    lassign $entry inst original
    if {[cell_slack $inst] < $keep_slack} {
      $inst swapMaster $original
      incr taken_back
    } else {
      lappend swapped $inst
      incr excess -1
    }
  }
  puts [format "SLVT share: round %d swapped %d, took back %d, %d still over the aim" \
    $round [expr {[llength $batch] - $taken_back}] $taken_back [expr {max($excess, 0)}]]
}
puts [format "SLVT share: %d cells to LVT, %d of %d logic cells SLVT (%.2f%%)" \
  [llength $swapped] [expr {[llength $slvt] - [llength $swapped]}] $logic_cells \
  [expr {100.0 * ([llength $slvt] - [llength $swapped]) / $logic_cells}]]
report_worst_slack -max
report_worst_slack -min
if {$excess > 0} {
  error "SLVT share: $excess cells over the aim have too little slack to swap"
}

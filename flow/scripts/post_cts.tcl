# Clock tree follow-up

set block [ord::get_db_block]

# Worst hold and setup slack over a bank's input pins
proc bank_input_slacks {name} {
  set hold 1e30
  set setup 1e30
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    set hold [expr {min($hold, [get_property $pin slack_min])}]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  return [list $hold $setup]
}

# Nets of the tree ahead of the clock gates, from the clock port down
# through the tree's buffers
proc tree_nets {block} {
  set root [[$block findBTerm clk] getNet]
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && $output ni $nets} {
        lappend nets $output
        lappend queue $output
      }
    }
  }
  return $nets
}

# The load on a net that lies nearest to a point, and its distance
proc nearest_load {net xy} {
  lassign $xy x y
  set best ""
  set best_distance 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load_xy [[$iterm getInst] getLocation]
    set distance [expr {abs([lindex $load_xy 0] - $x) + abs([lindex $load_xy 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $load_xy
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Worst slew over a tree net's loads and the bank's clock pin
proc tap_slew {net bank} {
  set worst [get_property [get_pins $bank/clk] slew_max]
  foreach load [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  return $worst
}

# Give each bank a clock buffer of its own, tapped from a net of the tree
# that is earlier than the leaf that the tree builder gave the bank, so that
# the bank is clocked a little earlier than the registers that drive it. The
# bank needs 50 ps of hold at every input, and the advance is sized so that
# its inputs meet hold with 10 ps of clock uncertainty, 4 ps more than the
# constraints hold today, without hold buffers. The nets of the tree are
# tried from the one that passes nearest to the bank outwards, each with the
# buffer beside the bank, beside the net's nearest load and halfway between,
# and the bank takes the latest clock that meets the target, because each
# picosecond of advance is taken from the address and write paths into the
# bank.
set hold_target [expr {10.0 - 6.0}]
set tap_count 12

# A tap carries the new buffer's input and wire on top of the loads that the
# tree builder sized it for. Keep every slew on it 10 ps inside the 120 ps
# clock target, for the routed wires; several banks can share one tap.
set slew_limit 110.0

set taps [tree_nets $block]
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set name [$inst getName]
  set pin [$inst findITerm clk]
  set leaf [$pin getNet]
  set bank_xy [lrange [$pin getAvgXY] 1 2]

  $pin disconnect
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(BANK_CLOCK_BUFFER)] \
    "bank_clock_buffer_$index"]
  set bank_net [odb::dbNet_create $block "bank_clock_$index"]
  $bank_net setSigType CLOCK
  [$buffer findITerm Y] connect $bank_net
  $pin connect $bank_net
  set buffer_input [$buffer findITerm A]
  $buffer setPlacementStatus PLACED

  # Nearest nets of the tree first, a batch at a time until one meets the
  # targets
  set ranked {}
  foreach tap $taps {
    lassign [nearest_load $tap $bank_xy] load_xy distance
    if {$load_xy ne ""} {
      lappend ranked [list $distance $tap $load_xy]
    }
  }
  set ranked [lsort -integer -index 0 $ranked]

  # Trials are {tap location arrival hold setup slew}
  set trials {}
  set met 0
  for {set first 0} {$first < [llength $ranked] && !$met} {incr first $tap_count} {
    foreach entry [lrange $ranked $first [expr {$first + $tap_count - 1}]] {
      lassign $entry - tap load_xy
      set halfway [lmap from $load_xy to $bank_xy {expr {($from + $to) / 2}}]
      foreach location [lsort -unique [list $bank_xy $load_xy $halfway]] {
        $buffer setLocation {*}$location
        $buffer_input connect $tap
        estimate_parasitics -placement
        lassign [bank_input_slacks $name] hold setup
        set arrival [get_property [get_pins $name/clk] arrival_min_rise]
        set slew [tap_slew $tap $name]
        $buffer_input disconnect
        lappend trials [list $tap $location $arrival $hold $setup $slew]
        if {$hold >= $hold_target && $slew <= $slew_limit} {
          set met 1
        }
      }
    }
  }

  # The latest clock that meets the hold target within the slew limit, else
  # the best hold within the limit, else the sharpest edge
  set choice ""
  foreach trial $trials {
    lassign $trial - - arrival hold - slew
    if {$hold >= $hold_target && $slew <= $slew_limit && \
      ($choice eq "" || $arrival > [lindex $choice 2])} {
      set choice $trial
    }
  }
  if {$choice eq ""} {
    foreach trial $trials {
      lassign $trial - - - hold - slew
      if {$slew <= $slew_limit && ($choice eq "" || $hold > [lindex $choice 3])} {
        set choice $trial
      }
    }
  }
  if {$choice eq ""} {
    set choice [lindex [lsort -real -index 5 $trials] 0]
  }
  if {$choice eq ""} {
    error "no net of the tree reaches $name"
  }

  lassign $choice tap location arrival hold setup slew
  $buffer setLocation {*}$location
  $buffer_input connect $tap
  puts [format "Clock tree: %s from %s (leaf %s), fast arrival %.1f ps, input hold %.1f ps, setup %.1f ps, tap slew %.1f ps%s" \
    $name [$tap getName] [$leaf getName] $arrival $hold $setup $slew \
    [expr {$hold >= $hold_target && $slew <= $slew_limit ? "" : " (short of the targets)"}]]
  incr index
}

# Time with the tree as sign-off does: the port budgets now count from the
# mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold every clock edge to 120 ps at the slow corner from here on, so that
# the frozen tree also meets the tighter transition limit of a later revision
set_max_transition 120 -clock_path [all_clocks]

# Move late-enabled clock gates down the tree
# A gate that the tree builder hung high up the tree clocks early, and its
# enable, which can come straight from a port, then misses setup. Such a gate
# is tried on the net of each clock buffer that shares its clock net, one
# level further down, and moves where the worst setup slack of the slice
# gains most. The latest enables go first.
set late_gates {}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set gate_name [get_full_name $gate]
  set enable_slack [get_property [get_pins $gate_name/ENA] slack_max]
  if {$enable_slack < 0} {
    lappend late_gates [list $enable_slack $gate_name]
  }
}
foreach entry [lsort -real -index 0 $late_gates] {
  lassign $entry enable_slack gate_name
  set clock_pin [[$block findInst $gate_name] findITerm CLK]
  set net [$clock_pin getNet]
  set best_net $net
  set best_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set start_slack $best_slack
  foreach iterm [$net getITerms] {
    set sibling [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$sibling getMaster] getName]] || \
      [string match bank_clock_buffer_* [$sibling getName]]} {
      continue
    }
    set lower [[$sibling findITerm Y] getNet]
    $clock_pin disconnect
    $clock_pin connect $lower
    estimate_parasitics -placement
    set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$slack > $best_slack} {
      set best_net $lower
      set best_slack $slack
    }
    $clock_pin disconnect
    $clock_pin connect $net
  }
  if {$best_net ne $net} {
    $clock_pin disconnect
    $clock_pin connect $best_net
  }
  estimate_parasitics -placement
  puts [format "Clock gate: %s %s %s, enable slack %.1f ps, worst slack %.1f to %.1f ps" \
    $gate_name [expr {$best_net eq $net ? "stays on" : "moves to"}] [$best_net getName] \
    $enable_slack $start_slack $best_slack]
}

# Repair setup, and hold unless the level leaves it to the routed repair,
# then legalize the new cells
if {[info exists ::env(CTS_REPAIR_HOLD)] && !$::env(CTS_REPAIR_HOLD)} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Derivative top: clock balance between the rows, after the tree
#
# The tree builder balances the slices' clock pins, by their views'
# insertion, against the top's registers, but the south row's pins and the
# south strip's registers hang from branches that cross the north row, with
# no buffer between the strips, and came out 70 to 85 ps early against the
# north row and the north strip (runs/d2x4.rst): every input of the south
# row then lost that much against the port budgets and the broadcast, and
# the feature ports' registers stood 70 ps off the mean arrival. Delay is
# added here, one buffer at a time, where each late branch enters the south
# side: at each south-row slice's clock pin, up to the latest north-row
# slice, and at each clock net that enters the south strip, up to the north
# strip's mean arrival and an offset. Timed at the slow corner on global routes, before
# the flow's own global route: on placement parasitics, which price every
# clock wire as M5, the two sides lay within 25 ps of each other.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The flow sources this script inside a procedure: what the procedures
# below share is global
set ::clock_balance_cell $::env(CLOCK_BALANCE_BUFFER)
set tolerance $::env(CLOCK_BALANCE_PS)
# The south strip can be set this much later than the north strip's mean
# at SS. Its branch's added delay is in cells, whose delay falls faster from
# SS to FF than the wires' of the north strip's branches: balanced at SS,
# the feature ports' registers stood 52 to 55 ps early at TT and FF, over
# the 45 ps allowed around the mean arrival (route-3). 20 ps later at SS
# took their inputs' hold to -104 ps (route-4), so the default is 0.
set south_offset $::env(CLOCK_BALANCE_SOUTH_PS)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Global routes of every net, and their parasitics
proc refresh {} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
}
refresh

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Mean clock arrival at the rising-edge registers of clk in a band of y
proc strip_mean {low high} {
  set block [ord::get_db_block]
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [$pin instance] ref_name]
    if {![string match SDF* $cell] && ![string match DFF* $cell]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "clk"} {
      continue
    }
    set inst [$block findInst [get_full_name [$pin instance]]]
    set y [expr {[lindex [$inst getLocation] 1] / 1000.0}]
    if {$y < $low || $y >= $high} {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if {$value ne "" && $value ne "INF"} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock balance: no register of clk between y $low and $high"
  }
  return [expr {$sum / $count}]
}

set ::clock_balance_count 0
proc add_delay {load_pins location} {
  set buffer [insert_buffer -buffer_cell $::clock_balance_cell -load_pins $load_pins -location $location \
    -buffer_name clock_balance -net_name clock_balance]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  [[$inst findITerm Y] getNet] setSigType CLOCK
  incr ::clock_balance_count
}

# South row slices, to the latest north-row slice
set target 0.0
foreach slice {0 1 2 3} {
  set target [expr {max($target, [arrival u_slice_$slice/clk])}]
}
foreach slice {4 5 6 7} {
  set pin u_slice_$slice/clk
  set start [arrival $pin]
  set box [[[$block findInst u_slice_$slice] findITerm clk] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 1.5}]]
  set added 0
  while {$target - [arrival $pin] > $tolerance && $added < 8} {
    add_delay [get_pins $pin] $location
    detailed_placement
    refresh
    incr added
  }
  puts [format "Clock balance: %s from %.1f to %.1f ps, target %.1f, %d buffers" $pin $start [arrival $pin] $target $added]
}

# South strip, to the north strip's mean: every clock net whose driver
# stands above the south strip and some of whose loads stand in it
set north_mean [strip_mean 416.0 1e9]
set south_start [strip_mean 0.0 9.0]
for {set round 0} {$round < 8 && $north_mean + $south_offset - [strip_mean 0.0 9.0] > $tolerance} {incr round} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set south_loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
      if {[$iterm isOutputSignal]} {
        set driver $y
      } elseif {$y < 9.0 && ![[$inst getMaster] isBlock]} {
        lappend south_loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$driver eq "" || $driver < 9.0 || [llength $south_loads] == 0} {
      continue
    }
    set first [[$block findInst [file dirname [lindex $south_loads 0]]] getLocation]
    add_delay [get_pins $south_loads] [list [expr {[lindex $first 0] / double($dbu)}] \
      [expr {[lindex $first 1] / double($dbu)}]]
  }
  detailed_placement
  refresh
}
puts [format "Clock balance: south strip mean from %.1f to %.1f ps, north strip mean %.1f ps, offset %.1f ps" \
  $south_start [strip_mean 0.0 9.0] $north_mean $south_offset]
puts "Clock balance: $::clock_balance_count buffers of $::clock_balance_cell"

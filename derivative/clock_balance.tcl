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
source [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts strip_balance.tcl]
set tolerance $::env(CLOCK_BALANCE_PS)
# The south strip can be set this much later than the north strip's mean
# at SS. Its branch's added delay is in cells, whose delay falls faster from
# SS to FF than the wires' of the north strip's branches: balanced at SS,
# the feature ports' registers stood 52 to 55 ps early at TT and FF, over
# the 45 ps allowed around the mean arrival (route-3). 20 ps later at SS
# took their inputs' hold to -104 ps (route-4), so the default is 0.
set south_offset $::env(CLOCK_BALANCE_SOUTH_PS)
balance_setup $::env(CLOCK_BALANCE_BUFFER)

# South row slices, to the latest north-row slice
set target 0.0
foreach slice {0 1 2 3} {
  set target [expr {max($target, [balance_arrival u_slice_$slice/clk])}]
}
foreach slice {4 5 6 7} {
  set pin u_slice_$slice/clk
  set start [balance_arrival $pin]
  set box [[[$block findInst u_slice_$slice] findITerm clk] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 1.5}]]
  set added 0
  while {$target - [balance_arrival $pin] > $tolerance && $added < 8} {
    add_delay [get_pins $pin] $location
    detailed_placement
    balance_refresh
    incr added
  }
  puts [format "Clock balance: %s from %.1f to %.1f ps, target %.1f, %d buffers" $pin $start [balance_arrival $pin] $target $added]
}

# South strip, to the north strip's mean
balance_south_strip 416.0 9.0 $tolerance $south_offset
puts "Clock balance: $::clock_balance_count buffers of $::clock_balance_cell"

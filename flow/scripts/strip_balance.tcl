# Clock balance of the south strip against the north strip, after the tree
#
# Procedures that the tops' global route set-up calls. The tree builder
# balances the registers of the south strip, which hang from clock gates and
# branches that reach down through the channels between the slices, only
# coarsely against the rest: they can come out tens of ps early, and the
# feature ports' capture registers then stand off the mean clock arrival
# that the port budgets count from. Delay is added, one buffer at a time,
# on clock nets that enter the south strip from above: on all of them until
# the strip's mean arrival lies within a tolerance of the north strip's mean
# and an offset (balance_south_strip, the derivative), or on each branch
# until its own registers do so against the mean over all registers
# (balance_south_branches, the one-row top). Timed at the slow corner on
# global routes.
#
# The flow sources its hooks inside a procedure: what the procedures share
# is global.

# Time with the tree as sign-off does, on global routes
proc balance_setup {buffer} {
  set ::clock_balance_cell $buffer
  set ::clock_balance_count 0
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
  balance_refresh
}

# Global routes of every net, and their parasitics
proc balance_refresh {} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
}

proc balance_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Mean clock arrival at the rising-edge registers of clk in a band of y (um)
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

proc add_delay {load_pins location} {
  set buffer [insert_buffer -buffer_cell $::clock_balance_cell -load_pins $load_pins -location $location \
    -buffer_name clock_balance -net_name clock_balance]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  [[$inst findITerm Y] getNet] setSigType CLOCK
  incr ::clock_balance_count
}

# South strip (registers below south_top um) to the north strip's mean
# (registers from north_bottom um up) and an offset, in rounds of one buffer
# on every clock net whose driver stands above the south strip and some of
# whose loads stand in it
proc balance_south_strip {north_bottom south_top tolerance offset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set north_mean [strip_mean $north_bottom 1e9]
  set south_start [strip_mean 0.0 $south_top]
  for {set round 0} {$round < 8 && $north_mean + $offset - [strip_mean 0.0 $south_top] > $tolerance} {incr round} {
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
        } elseif {$y < $south_top && ![[$inst getMaster] isBlock]} {
          lappend south_loads "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
      if {$driver eq "" || $driver < $south_top || [llength $south_loads] == 0} {
        continue
      }
      set first [[$block findInst [file dirname [lindex $south_loads 0]]] getLocation]
      add_delay [get_pins $south_loads] [list [expr {[lindex $first 0] / double($dbu)}] \
        [expr {[lindex $first 1] / double($dbu)}]]
    }
    detailed_placement
    balance_refresh
  }
  puts [format "Clock balance: south strip mean from %.1f to %.1f ps, north strip mean %.1f ps, offset %.1f ps" \
    $south_start [strip_mean 0.0 $south_top] $north_mean $offset]
}

# Registers of clk that a clock pin's net reaches, through clock buffers and
# clock gates
proc downstream_registers {iterm} {
  set registers {}
  set queue [list $iterm]
  while {[llength $queue] > 0} {
    set queue [lassign $queue pin]
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      lappend registers "[$inst getName]/CLK"
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend queue $load
        }
      }
    }
  }
  return $registers
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {$value ne "" && $value ne "INF"} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  return [expr {$count == 0 ? "" : $sum / $count}]
}

# Each branch that enters the south strip (registers below south_top um) to
# the mean clock arrival over all registers of clk and an offset: in rounds,
# one buffer on every clock net whose driver stands above the strip, ahead
# of its loads in the strip, while the registers behind those loads arrive
# on average earlier than the target by more than the tolerance. Branches
# differ by column, so each is judged on its own.
proc balance_south_branches {south_top tolerance offset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set start [strip_mean 0.0 $south_top]
  set added 1
  for {set round 0} {$round < 8 && $added > 0} {incr round} {
    set target [expr {[strip_mean 0.0 1e9] + $offset}]
    set added 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      set south_loads {}
      set registers {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
        if {[$iterm isOutputSignal]} {
          set driver $y
        } elseif {$y < $south_top && ![[$inst getMaster] isBlock]} {
          lappend south_loads "[$inst getName]/[[$iterm getMTerm] getName]"
          lappend registers {*}[downstream_registers $iterm]
        }
      }
      if {$driver eq "" || $driver < $south_top || [llength $south_loads] == 0} {
        continue
      }
      set mean [mean_arrival $registers]
      if {$mean eq "" || $target - $mean <= $tolerance} {
        continue
      }
      set first [[$block findInst [file dirname [lindex $south_loads 0]]] getLocation]
      add_delay [get_pins $south_loads] [list [expr {[lindex $first 0] / double($dbu)}] \
        [expr {[lindex $first 1] / double($dbu)}]]
      incr added
    }
    if {$added > 0} {
      detailed_placement
      balance_refresh
    }
    puts [format "Clock balance: round %d, %d branches delayed, target %.1f ps" $round $added $target]
  }
  puts [format "Clock balance: south strip mean from %.1f to %.1f ps, all registers %.1f ps, offset %.1f ps" \
    $start [strip_mean 0.0 $south_top] [strip_mean 0.0 1e9] $offset]
}

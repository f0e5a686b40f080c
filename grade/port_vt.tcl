# SLVT delay cells on the top's input paths, and mixes of threshold voltage
# over the chains of the ports that stay short of setup
#
# PORT_VT_PASS: setup (slow corner) swaps chain cells to SLVT until each port
# has PORT_VT_SLACK_PS; hold (fast corner) takes swaps back under
# PORT_VT_HOLD_PS; mix_setup (slow corner) times every RVT, LVT and SLVT mix
# of the chains of ports short of PORT_VT_MIX_SETUP_PS into the table
# PORT_VT_LIST; mix_hold (fast corner) times each mix's hold and keeps the
# best one (below).

proc port_vt_fail {message} {
  puts "port Vt: ERROR: $message"
  exit 1
}

proc port_vt_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    port_vt_fail "missing or empty file $path"
  }
  return $path
}

set pass $::env(PORT_VT_PASS)
set in_odb [port_vt_file $::env(PORT_VT_ODB)]
set spef [port_vt_file $::env(PORT_VT_SPEF)]
set out_odb $::env(PORT_VT_OUT)
set swap_list $::env(PORT_VT_LIST)
set report $::env(PORT_VT_REPORT)
set port_patterns $::env(PORT_VT_PORTS)
if {[file normalize $out_odb] eq [file normalize $in_odb]} {
  port_vt_fail "the output $out_odb is the input itself"
}
file mkdir [file dirname $out_odb]
file delete -force $out_odb $report

# The setup passes time the slow corner alone and the hold passes the fast
# one, each as sign-off does, so that the reference register of the port
# budgets is the one nearest that corner's mean
if {$pass ni {setup hold mix_setup mix_hold}} {
  port_vt_fail "PORT_VT_PASS must be setup, hold, mix_setup or mix_hold, not '$pass'"
}
set vt_corner [dict get {setup slow hold fast mix_setup slow mix_hold fast} $pass]
if {$::env(CORNERS) ne $vt_corner} {
  port_vt_fail "the $pass pass times the $vt_corner corner alone: CORNERS must be '$vt_corner', not '$::env(CORNERS)'"
}
if {$pass eq "setup"} {
  set limit $::env(PORT_VT_SLACK_PS)
  file delete -force $swap_list
} elseif {$pass eq "hold"} {
  set limit $::env(PORT_VT_HOLD_PS)
  port_vt_file $swap_list
} else {
  # The mix passes: PORT_VT_LIST is the table of the setup session, which
  # the hold session reads
  set limit $::env(PORT_VT_MIX_SETUP_PS)
  set mix_hold_ps $::env(PORT_VT_MIX_HOLD_PS)
  set hold_floor $::env(PORT_VT_HOLD_PS)
  set max_cells $::env(PORT_VT_MIX_CELLS)
  if {$pass eq "mix_setup"} {
    file delete -force $swap_list
  } elseif {![file isfile $swap_list]} {
    # Empty where no port was short of setup, but never missing
    port_vt_fail "missing file $swap_list"
  }
}

# Load the routed top
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $in_odb
set db [ord::get_db]
set block [ord::get_db_block]
set ::env(SIGNOFF_ROLE) $vt_corner
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PORT_VT_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

proc port_slack {name side} {
  set path [find_timing_paths -path_delay $side -through [get_ports $name]]
  if {![llength $path]} {
    port_vt_fail "no timed path from the port $name"
  }
  return [expr {[get_property [lindex $path 0] slack]}]
}

# Follow a port through its chain of buffers and delay cells up to the first
# cell of another kind. Only a net with one load continues the chain, so that
# no swap reaches a path that the port does not own.
proc chain_cells {net} {
  set cells {}
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)[^_]*_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
      break
    }
    lappend cells $inst
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $cells
}

# Delay cells first, the slowest first, since each saves most at SS for what
# it gives up at FF
proc swap_rank {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^HB([0-9])} $name -> size]} {
    return [expr {10 - $size}]
  }
  return 10
}

proc swap_to {inst target} {
  set master [$::db findMaster $target]
  if {$master eq "NULL"} {
    port_vt_fail "no cell $target for [$inst getName]"
  }
  $inst swapMaster $master
}

# The input ports that match the patterns, in the order of the patterns and
# then of the database
proc input_ports {block patterns} {
  set found {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
        lappend found $bterm
      }
    }
  }
  return $found
}

# Those of them short of the setup limit at this corner; the counts of ports
# and of short ports go to the report. Each port's chain is its own, so a
# change on one port leaves the others' slack as it was.
proc short_input_ports {block patterns limit} {
  upvar #0 ports ports tight tight
  set found {}
  foreach bterm [input_ports $block $patterns] {
    incr ports
    if {[port_slack [$bterm getName] max] < $limit} {
      incr tight
      lappend found $bterm
    }
  }
  return $found
}

# The chain cells that a mix may change: the delay cells first, the slowest
# first, up to the given count
proc mix_cells {chain count} {
  set ranked {}
  set index 0
  foreach inst $chain {
    lappend ranked [list [swap_rank $inst] $index $inst]
    incr index
  }
  set cells {}
  foreach entry [lrange [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] 0 [expr {$count - 1}]] {
    lappend cells [lindex $entry 2]
  }
  return $cells
}

# Every choice of RVT, LVT and SLVT over the cells, the first cell varying
# slowest
proc mix_all {present} {
  set mixes {{}}
  foreach master $present {
    if {![regexp {^(.*)_(R|L|SL)$} $master -> stem]} {
      port_vt_fail "no threshold voltage in the cell name $master"
    }
    set longer {}
    foreach mix $mixes {
      foreach vt {R L SL} {
        lappend longer [concat $mix [list ${stem}_$vt]]
      }
    }
    set mixes $longer
  }
  return $mixes
}

proc mix_apply {cells mix} {
  foreach inst $cells master $mix {
    if {[[$inst getMaster] getName] ne $master} {
      swap_to $inst $master
    }
  }
}

# Order of two keys {margin in 1/20 ps, negated} {changed cells} {SLVT cells}
proc mix_before {a b} {
  foreach x $a y $b {
    if {$x < $y} { return 1 }
    if {$x > $y} { return 0 }
  }
  return 0
}

set ports 0
set tight 0
set changed 0
set short 0

if {$pass eq "setup"} {
  # Swap chain cells of each port short of setup to the SLVT cell of the same
  # name and footprint, one at a time, until the port has the slack limit
  set list_file [open $swap_list w]
  foreach bterm [short_input_ports $block $port_patterns $limit] {
    set name [$bterm getName]
    set chain {}
    foreach inst [chain_cells [$bterm getNet]] {
      if {![string match *_SL [[$inst getMaster] getName]]} {
        lappend chain [list [swap_rank $inst] $inst]
      }
    }
    foreach entry [lsort -integer -index 0 $chain] {
      set inst [lindex $entry 1]
      set from [[$inst getMaster] getName]
      regsub {_(R|L)$} $from {_SL} target
      swap_to $inst $target
      puts $list_file "$name [$inst getName] $from $target"
      incr changed
      if {[port_slack $name max] >= $limit} {
        break
      }
    }
    if {[port_slack $name max] < $limit} {
      incr short
    }
  }
  close $list_file
} elseif {$pass eq "mix_setup"} {
  # Each port short of setup at SS: every mix of RVT, LVT and SLVT over its
  # chain's cells (the same footprint and pins, so the wires stay), timed
  # here at the slow corner alone and written to the table with the port's
  # cells, their present cells and the slack of each mix. The database is
  # left as it came.
  set table [open $swap_list w]
  foreach bterm [short_input_ports $block $port_patterns $limit] {
    set name [$bterm getName]
    set cells [mix_cells [chain_cells [$bterm getNet]] $max_cells]
    if {![llength $cells]} {
      incr short
      continue
    }
    set names [lmap inst $cells {$inst getName}]
    set present [lmap inst $cells {[$inst getMaster] getName}]
    foreach mix [mix_all $present] {
      mix_apply $cells $mix
      puts $table [list $name $names $present $mix [port_slack $name max] [port_slack $name min]]
      incr changed
    }
    mix_apply $cells $present
  }
  close $table
} elseif {$pass eq "mix_hold"} {
  # Hold of each mix at the fast corner alone. A mix may leave no port under
  # the hold floor; of the others the one with the largest margin over both
  # aims (setup at SS, hold at FF) is kept, then the one with the fewest
  # changed cells, then the fewest SLVT cells. A port changes only where the
  # kept mix beats its present cells by 0.1 ps.
  set mixes {}
  set mix_names {}
  set mix_present {}
  set table [open $swap_list r]
  while {[gets $table line] >= 0} {
    if {[llength $line] != 6} {
      port_vt_fail "a line of $swap_list does not read as a mix: $line"
    }
    lassign $line name names present mix slack slow_hold
    dict set mix_names $name $names
    dict set mix_present $name $present
    dict lappend mixes $name [list $mix $slack $slow_hold]
  }
  close $table
  set choices [open $::env(PORT_VT_MIX_CHOICES) w]
  dict for {name rows} $mixes {
    incr ports
    set cells {}
    foreach inst_name [dict get $mix_names $name] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        port_vt_fail "the chain cell $inst_name of $name is gone"
      }
      lappend cells $inst
    }
    set present [dict get $mix_present $name]
    if {[lmap inst $cells {[$inst getMaster] getName}] ne $present} {
      port_vt_fail "the cells of $name are not those that the setup session timed"
    }
    set best {}
    set now {}
    foreach row $rows {
      lassign $row mix setup slow_hold
      mix_apply $cells $mix
      set hold [port_slack $name min]
      set margin [expr {min($setup - $limit, $hold - $mix_hold_ps)}]
      set moved 0
      set slvt 0
      foreach from $present to $mix {
        if {$from ne $to} { incr moved }
        if {[string match *_SL $to]} { incr slvt }
      }
      set key [list [expr {-round($margin * 20)}] $moved $slvt]
      if {$mix eq $present} {
        set now [list $margin $setup $hold]
      }
      # Hold at both corners stays over the floor
      if {$hold < $hold_floor || $slow_hold < $hold_floor} {
        continue
      }
      if {![llength $best] || [mix_before $key [lindex $best 0]]} {
        set best [list $key $mix $margin $setup $hold]
      }
    }
    mix_apply $cells $present
    if {![llength $now]} {
      port_vt_fail "the table of $name lacks its present cells"
    }
    incr tight
    lassign $now now_margin now_setup now_hold
    if {[llength $best] && [lindex $best 2] > $now_margin + 0.1} {
      lassign $best - mix margin setup hold
      mix_apply $cells $mix
      foreach inst $cells from $present to $mix {
        if {$from ne $to} { incr changed }
      }
    } else {
      set mix $present
      lassign $now margin setup hold
    }
    if {$setup < $limit || $hold < $mix_hold_ps} {
      incr short
    }
    puts $choices [format "%s setup %.2f hold %.2f (was %.2f, %.2f) %s" $name $setup $hold \
      $now_setup $now_hold [join [lmap inst $cells to $mix {format "%s=%s" [$inst getName] $to}]]]
    # The kept mix is timed again at this corner: the swaps of the other
    # ports touch no cell of this path
    if {abs([port_slack $name min] - $hold) > 0.01} {
      port_vt_fail "the hold of $name moved after its mix was kept"
    }
  }
  close $choices
} else {
  # Take back the swaps of each port short of hold, the last one first,
  # until the port has the hold limit
  set swaps {}
  set list_file [open $swap_list r]
  while {[gets $list_file line] >= 0} {
    lassign $line name inst_name from target
    dict lappend swaps $name [list $inst_name $from]
  }
  close $list_file
  dict for {name entries} $swaps {
    incr ports
    if {[port_slack $name min] >= $limit} {
      continue
    }
    incr tight
    foreach entry [lreverse $entries] {
      lassign $entry inst_name from
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        port_vt_fail "the swapped cell $inst_name is gone"
      }
      swap_to $inst $from
      incr changed
      if {[port_slack $name min] >= $limit} {
        break
      }
    }
    if {[port_slack $name min] < $limit} {
      incr short
    }
  }
}
if {$ports == 0 && $pass in {setup mix_setup}} {
  port_vt_fail "no input port matches $port_patterns"
}

# The wires stay as routed, since each cell keeps its footprint and pins.
# The mix's setup session changes nothing and writes no database.
if {$pass ne "mix_setup"} {
  write_db $out_odb
}
if {[info exists ::env(PORT_VT_COPY)]} {
  foreach {from to} $::env(PORT_VT_COPY) {
    file copy -force [port_vt_file $from] $to
  }
}

set out [open $report w]
puts $out "pass: $pass"
puts $out "source: $in_odb"
puts $out "limit_ps: $limit"
puts $out "ports: $ports"
puts $out "tight_ports: $tight"
puts $out "changed: $changed"
puts $out "still_short: $short"
close $out
set verb [dict get {setup "swapped to SLVT" hold "taken back" mix_setup "mixes timed" mix_hold "cells changed"} $pass]
puts "port Vt: $pass pass, $tight of $ports ports under $limit ps at the $vt_corner corner, $changed cells $verb, $short still short"

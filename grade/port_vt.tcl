# SLVT delay cells on the top's input paths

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

# The setup pass times the slow corner alone and the hold pass the fast one,
# each as sign-off does, so that the reference register of the port budgets
# is the one nearest that corner's mean
set vt_corner [dict get {setup slow hold fast} $pass]
if {$::env(CORNERS) ne $vt_corner} {
  port_vt_fail "the $pass pass times the $vt_corner corner alone: CORNERS must be '$vt_corner', not '$::env(CORNERS)'"
}
if {$pass eq "setup"} {
  set limit $::env(PORT_VT_SLACK_PS)
  file delete -force $swap_list
} else {
  set limit $::env(PORT_VT_HOLD_PS)
  port_vt_file $swap_list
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

set ports 0
set tight 0
set changed 0
set short 0

if {$pass eq "setup"} {
  # Swap chain cells of each port short of setup to the SLVT cell of the same
  # name and footprint, one at a time, until the port has the slack limit
  set list_file [open $swap_list w]
  foreach pattern $port_patterns {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name] || [$bterm getIoType] ne "INPUT"} {
        continue
      }
      incr ports
      if {[port_slack $name max] >= $limit} {
        continue
      }
      incr tight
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
  }
  close $list_file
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
if {$ports == 0 && $pass eq "setup"} {
  port_vt_fail "no input port matches $port_patterns"
}

# The wires stay as routed, since each cell keeps its footprint and pins
write_db $out_odb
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
set verb [dict get {setup "swapped to SLVT" hold "taken back"} $pass]
puts "port Vt: $pass pass, $tight of $ports ports under $limit ps at the $vt_corner corner, $changed cells $verb, $short still short"

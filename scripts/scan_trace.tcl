# Scan chain tracing

# Kinds of cells, by the kit's names
proc is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

proc is_scan_flop {master} {
  return [string match SDFH* [$master getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc is_inverter {master} {
  return [regexp {^(INV|CKINV)} [$master getName]]
}

proc pin_name {iterm} {
  return [[$iterm getMTerm] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Clock port behind a net, through repeaters and clock gates
set ::clock_roots [dict create]
proc clock_root {net} {
  if {[dict exists $::clock_roots $net]} {
    return [dict get $::clock_roots $net]
  }
  set root "none"
  set driver [net_driver $net]
  if {$driver ne "" && [string match *dbBTerm* $driver]} {
    set root [$driver getName]
  } elseif {$driver ne ""} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set input ""
    if {[string match ICG* [$master getName]]} {
      set input [$inst findITerm CLK]
    } elseif {[is_repeater $master]} {
      set input [$inst findITerm A]
    }
    if {$input ne "" && $input ne "NULL" && [$input getNet] ne "NULL"} {
      set root [clock_root [$input getNet]]
    }
  }
  dict set ::clock_roots $net $root
  return $root
}

proc inst_clock {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "none"
  }
  return [clock_root [$iterm getNet]]
}

# Next scan stops after a net, through repeaters: scan inputs of flops and
# blocks, and scan_out ports. Each stop is {kind object inversions}.
proc scan_stops {start} {
  set stops {}
  set queue [list [list $start 0]]
  set seen [dict create $start 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [pin_name $iterm]
      if {[is_scan_flop $master] && $pin eq "SI"} {
        lappend stops [list flop $inst $inversions]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend stops [list block $iterm $inversions]
      } elseif {[is_repeater $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && ![dict exists $seen [$output getNet]]} {
          dict set seen [$output getNet] 1
          lappend queue [list [$output getNet] [expr {$inversions + [is_inverter $master]}]]
        }
      }
    }
  }
  return $stops
}

# Follow chain k from scan_in[k] to scan_out[k]. Returns a dict of the flops
# of this level in order, the inversions between the ports (a block's own
# chain not counted), the blocks passed {index instance}, the clock, and a
# fault, empty for a whole chain. Flops already in the dict `taken` are a
# fault. An empty clock takes the clock of the first stop.
proc trace_chain {block chain clock taken} {
  set result [dict create flops {} inversions 0 blocks {} clock $clock fault ""]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    dict set result fault "has no scan_in\[$chain\] net"
    return $result
  }
  set net [$bterm getNet]
  set flops {}
  set blocks {}
  set inversions 0
  set fault ""
  while {1} {
    set stops [scan_stops $net]
    if {[llength $stops] != 1} {
      set fault "has [llength $stops] scan stops after net [$net getName]"
      break
    }
    lassign [lindex $stops 0] kind object stage_inversions
    incr inversions $stage_inversions
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        set fault "ends at [$object getName]"
      }
      break
    }
    if {$clock eq ""} {
      set clock [expr {$kind eq "block" ? [inst_clock [$object getInst] clk] : [inst_clock $object CLK]}]
    }
    if {$kind eq "block"} {
      set inst [$object getInst]
      if {[pin_name $object] ne "scan_in\[$chain\]"} {
        set fault "enters [$inst getName] at [pin_name $object]"
        break
      }
      if {[inst_clock $inst clk] ne $clock} {
        set fault "runs through [$inst getName] clocked by [inst_clock $inst clk]"
        break
      }
      if {[llength $flops] > 0} {
        set fault "reaches [$inst getName] after [llength $flops] flops of this level"
        break
      }
      if {![regexp {([0-9]+)} [$inst getName] -> index]} {
        set fault "runs through [$inst getName], which has no index"
        break
      }
      lappend blocks [list $index $inst]
      set output [$inst findITerm "scan_out\[$chain\]"]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        set fault "leaves [$inst getName] nowhere"
        break
      }
      set net [$output getNet]
      continue
    }
    if {[dict exists $taken $object] || $object in $flops} {
      set fault "meets [$object getName] twice"
      break
    }
    if {[inst_clock $object CLK] ne $clock} {
      set fault "holds [$object getName] clocked by [inst_clock $object CLK]"
      break
    }
    lappend flops $object
    incr inversions
    set output [$object findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set fault "ends open at [$object getName]"
      break
    }
    set net [$output getNet]
  }
  dict set result flops $flops
  dict set result inversions $inversions
  dict set result blocks $blocks
  dict set result clock $clock
  dict set result fault $fault
  return $result
}

# Load a layout: a database, or a DEF with the list of LEF files beside it
proc load_layout {design} {
  if {![file exists $design]} {
    error "missing input $design"
  }
  if {[file extension $design] eq ".odb"} {
    read_db $design
    return
  }
  set lef_list [file rootname $design].lefs
  if {[info exists ::env(CHECK_LEFS)]} {
    set lef_list $::env(CHECK_LEFS)
  }
  if {![file exists $lef_list]} {
    error "missing LEF list $lef_list"
  }
  set file [open $lef_list]
  set lefs [split [string trim [read $file]] "\n"]
  close $file
  foreach lef $lefs {
    if {![file exists $lef]} {
      error "missing LEF $lef"
    }
    read_lef $lef
  }
  read_def $design
}

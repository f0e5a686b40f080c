# Physical figures of the block

set top ongole_cle
set block cle_slice

proc stop {message} {
  puts "PHYSICAL FIGURES FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    stop "missing file $path"
  }
  if {[file size $path] == 0} {
    stop "empty file $path"
  }
  return $path
}

proc record {args} {
  puts $::figures [join $args \t]
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

set step [setting PHYSICAL_STEP]
set output [setting PHYSICAL_OUTPUT]
file mkdir [file dirname $output]
set figures [open $output.part w]

if {$step eq "layout"} {
  # Read the routed top
  set database [require_file [setting PHYSICAL_TOP_DB]]
  set abstract [setting PHYSICAL_ABSTRACT]
  puts "physical: layout figures of $database"
  read_db $database
  set design [ord::get_db_block]
  if {[$design getName] ne $top} {
    stop "$database holds [$design getName], not $top"
  }
  set dbu [$design getDbUnitsPerMicron]
  record database $database
  set die [$design getDieArea]
  record die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]

  # List the routing layers
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      record layer [$layer getName] [string tolower [$layer getDirection]]
    }
  }

  # List every pin shape
  set shapes 0
  foreach bterm [$design getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        record pin [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] \
          [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
        incr shapes
      }
    }
  }
  puts "physical: $shapes pin shapes of [llength [$design getBTerms]] ports"

  # Count the supply wires on each layer
  foreach net [$design getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set layers {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          dict incr layers [[$sbox getTechLayer] getName]
        }
      }
    }
    dict for {layer count} $layers {
      record supply_wires [$net getName] $layer $count
    }
  }

  # List the hardened blocks
  foreach inst [$design getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      record macro [$inst getName] [$master getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    }
  }

  # Write the top's abstract the way the flow writes the slice's
  write_abstract_lef -bloat_occupied_layers $abstract
  require_file $abstract
  record abstract $abstract
  puts "physical: abstract written to $abstract"

} elseif {$step eq "latency"} {
  set corner [setting PHYSICAL_CORNER]
  set mode [setting SDC_MODE]
  set top_run [setting PHYSICAL_TOP_RUN]
  set slice_run [setting PHYSICAL_SLICE_RUN]
  set sdc [require_file [setting PHYSICAL_SDC]]
  set roles {SS slow TT typical FF fast}
  if {![dict exists $roles $corner]} {
    stop "PHYSICAL_CORNER must be one of [dict keys $roles], not $corner"
  }
  puts "physical: clock figures of $top with $block flat, mode $mode, corner $corner"

  # Take the Liberty files that the top's sign-off timing read at this corner,
  # and check that it read the same constraints
  # The run's list holds its own copies of some kit files, and the slice's
  # model, which is left out so that each slice is timed as its netlist.
  set timing_script [require_file [file join $top_run timing $mode $corner sta.tcl]]
  set file [open $timing_script]
  set text [read $file]
  close $file
  if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> libs] || [catch {llength $libs}]} {
    stop "no Liberty list in $timing_script"
  }
  if {![regexp -line {^set ::so::sdc \[list (.*)\]$} $text -> run_sdc] || [catch {llength $run_sdc}]} {
    stop "no constraints list in $timing_script"
  }
  if {[file tail $sdc] ni [lmap path $run_sdc { file tail $path }]} {
    stop "$top_run was timed with [join $run_sdc {, }], not with a file like $sdc"
  }
  set libs [lsearch -all -inline -not -glob $libs */${block}_*.lib]
  if {[llength $libs] == 0} {
    stop "the Liberty list of $timing_script names no kit file"
  }
  foreach lib $libs {
    read_liberty [require_file $lib]
  }
  if {[llength [get_lib_cells -quiet */$block]]} {
    stop "a Liberty model of $block is loaded, so its instances would not be timed flat"
  }

  # Link the slices as their routed netlist
  read_verilog [require_file [file join $slice_run layout final.v]]
  read_verilog [require_file [file join $top_run layout final.v]]
  if {[catch {link_design -hier $top} message]} {
    stop "link_design $top failed: $message"
  }
  set slices {}
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq $block} {
      if {![get_property $inst is_hierarchical]} {
        stop "[get_full_name $inst] is not linked as the netlist of $block"
      }
      lappend slices [get_full_name $inst]
    }
  }
  if {[llength $slices] == 0} {
    stop "no instance of $block in the top's netlist"
  }
  puts "physical: [llength $slices] instances of $block linked flat"

  # Read the runs' parasitics, the slice's once for each instance
  set top_spef [require_file [file join $top_run parasitics $corner.spef]]
  set slice_spef [require_file [file join $slice_run parasitics $corner.spef]]
  if {[catch {read_spef $top_spef} message]} {
    stop "read_spef $top_spef failed: $message"
  }
  foreach slice $slices {
    if {[catch {read_spef -path $slice $slice_spef} message]} {
      stop "read_spef -path $slice $slice_spef failed: $message"
    }
  }

  # Read the constraints after the tree, as sign-off does
  set ::env(SIGNOFF_ROLE) [dict get $roles $corner]
  set ::clock_tree_built 1
  if {[catch {read_sdc $sdc} message]} {
    stop "read_sdc $sdc failed: $message"
  }
  set_propagated_clock [all_clocks]
  set clocks [lmap clock [all_clocks] { get_name $clock }]
  if {[llength $clocks] == 0} {
    stop "$sdc creates no clock"
  }
  record session $corner $mode [join $slices ,]

  # Time each register's active clock edge, midway between early and late, as
  # sign-off measures a clock's arrival. Memories and clock gates are no sinks
  # of the tree.
  proc active_edge {vertex} {
    set found ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "Reg Clk to Q"} {
        set found [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
    $edges finish
    return $found
  }

  proc arrival {vertex edge side clock} {
    set found ""
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> name] || $name ne $clock} {
        continue
      }
      set time [$path arrival]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
    $paths finish
    return $found
  }

  set start [clock milliseconds]
  set times {}
  set unclocked {}
  set left_out 0
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [$pin instance] liberty_cell]
    if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
      incr left_out
      continue
    }
    set name [get_full_name $pin]
    set group $top
    regexp {^(u_slice_[0-9]+)/} $name -> group
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $vertex]
    set reached 0
    if {$edge ne ""} {
      foreach clock $clocks {
        set early [arrival $vertex $edge min $clock]
        set late [arrival $vertex $edge max $clock]
        if {$early ne "" && $late ne ""} {
          dict lappend times "$clock $group" [expr {($early + $late) / 2e-12}]
          incr reached
        }
      }
    }
    if {!$reached} {
      lappend unclocked $name
    }
  }
  if {[llength $unclocked]} {
    stop "[llength $unclocked] registers without a propagated clock: [join [lrange $unclocked 0 9] {, }]"
  }
  dict for {key values} $times {
    lassign $key clock group
    record latency $corner $clock $group [llength $values] [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
  }
  puts [format "physical: %d register clock pins timed, %d memory and clock-gate pins left out, %.0f s" \
    [tcl::mathop::+ {*}[lmap values [dict values $times] { llength $values }]] $left_out \
    [expr {([clock milliseconds] - $start) / 1000.0}]]

  # Measure each clock port's load and slew, driven as the constraints say
  set_cmd_units -time ps -capacitance fF
  foreach clock $clocks {
    foreach source [get_property [get_clocks $clock] sources] {
      set port [get_full_name $source]
      with_output_to_variable text { report_net -digits 4 $port }
      if {![regexp -line {^ *Total capacitance: ([0-9.]+)-([0-9.]+)$} $text -> total_min total_max]
          || ![regexp -line {^ *Wire capacitance: ([0-9.]+)$} $text -> wire]} {
        stop "report_net $port could not be read: [string range $text 0 300]"
      }
      with_output_to_variable text { report_slews [get_ports $port] }
      if {![regexp -line {^\s*(\S+) \^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)\s*$} $text -> name \
          rise_min rise_max fall_min fall_max] || $name ne $port} {
        stop "report_slews $port could not be read: [string range $text 0 300]"
      }
      record port $corner $clock $port $total_min $total_max $wire [expr {max($rise_max, $fall_max)}]
    }
  }

} else {
  stop "PHYSICAL_STEP must be layout or latency, not $step"
}

# Keep the figures only once they are whole
close $figures
file rename -force $output.part $output
puts "PHYSICAL FIGURES $step: $output"
exit 0

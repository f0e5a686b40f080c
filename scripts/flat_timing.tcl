# Flat timing of the top

set top ongole_cle
set block cle_slice
set faults 0
set checks 0

proc fault {item message} {
  puts "flat: $item FAIL: $message"
  incr ::faults
}

proc passed {item message} {
  puts "flat: $item ok: $message"
  incr ::checks
}

proc note {message} {
  puts "flat: note: $message"
}

# A fault that leaves nothing to time
proc stop {item message} {
  fault $item $message
  puts "FLAT TIMING FAIL: $::mode $::corner, $::faults faults, stopped before timing"
  exit 1
}

proc require_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop settings "$name is not set"
  }
  return $::env($name)
}

proc env_or {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {item path} {
  if {![file isfile $path] || ![file readable $path]} {
    stop $item "missing file $path"
  }
  if {[file size $path] == 0} {
    stop $item "empty file $path"
  }
}

# Wire loads of a driver pin, across the hierarchy
proc wire_loads {pin} {
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  return $loads
}

# The two counts of report_parasitic_annotation, and with list 1 the driver
# pins of each
proc annotation {{list 0}} {
  if {$list} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  } else {
    with_output_to_variable text { report_parasitic_annotation }
  }
  set counts {}
  set pins {none {} partial {}}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Found ([0-9]+) unannotated drivers\.} $line -> count]} {
      dict set counts none $count
      set section none
    } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers\.} $line -> count]} {
      dict set counts partial $count
      set section partial
    } elseif {$section ne "" && [regexp {^ +(\S+)$} $line -> pin]} {
      dict lappend pins $section $pin
    }
  }
  if {![dict exists $counts none] || ![dict exists $counts partial]} {
    fault report "report_parasitic_annotation could not be read: [string range $text 0 200]"
    return {}
  }
  foreach section {none partial} {
    if {$list && [llength [dict get $pins $section]] != [dict get $counts $section]} {
      fault report "report_parasitic_annotation lists [llength [dict get $pins $section]] $section drivers of\
        [dict get $counts $section]"
    }
  }
  return [list [dict get $counts none] [dict get $counts partial] $pins]
}

# Take the reader's messages that mean a SPEF does not describe this netlist,
# and those worth a note, from the tool settings
foreach name {FLAT_SPEF_FAULTS FLAT_SPEF_NOTES} {
  if {![info exists ::env($name)] || [llength $::env($name)] == 0} {
    puts "FLAT TIMING FAIL: $name is not set"
    exit 1
  }
}
set spef_faults $::env(FLAT_SPEF_FAULTS)
set spef_notes $::env(FLAT_SPEF_NOTES)

proc read_parasitics {item path args} {
  global spef_faults spef_notes
  set file [open $path]
  set head [read $file 2000]
  close $file
  set expected [expr {[llength $args] ? $::block : $::top}]
  if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> design]} {
    stop $item "$path has no *DESIGN line, so it is no SPEF"
  }
  if {$design ne $expected} {
    stop $item "$path describes $design, not $expected"
  }
  lassign [annotation] before
  if {[catch {with_output_to_variable text { read_spef {*}$args $path }} message]} {
    stop $item "read_spef $args $path failed: $message"
  }
  lassign [annotation] after
  if {$before eq "" || $after eq ""} {
    stop $item "no annotation count around the read of $path"
  }
  set annotated [expr {$before - $after}]
  if {$annotated <= 0} {
    fault $item "read_spef $args $path annotated no driver ($before unannotated before, $after after)"
  } else {
    puts "flat: $item: [string trim "[file tail $path] $args"] annotated $annotated drivers"
  }
  foreach {code meaning} $spef_faults {
    set lines [regexp -all -inline -line "^.*$code.*\$" $text]
    if {[llength $lines]} {
      fault $item "[string trim "[file tail $path] $args"] [llength $lines] times $meaning ($code), for example:"
      foreach line [lrange $lines 0 2] {
        puts "flat:   $line"
      }
    }
  }
  foreach code $spef_notes {
    foreach line [regexp -all -inline -line "^.*$code.*\$" $text] {
      note $line
    }
  }
}

# Worst slack and total negative slack of one side, from the reports
proc slack_figures {side} {
  set figures {}
  with_output_to_variable text { report_worst_slack -$side -digits 2 }
  if {[regexp "worst slack $side (\[-0-9.eE+\]+|INF|-INF)" $text -> worst]} {
    dict set figures worst $worst
  } else {
    fault report "report_worst_slack -$side could not be read: [string trim $text]"
  }
  with_output_to_variable text { report_tns -$side -digits 2 }
  if {[regexp "tns $side (\[-0-9.eE+\]+)" $text -> tns]} {
    dict set figures tns $tns
  } else {
    fault report "report_tns -$side could not be read: [string trim $text]"
  }
  dict set figures violating [sta::endpoint_violation_count $side]
  return $figures
}

# The worst paths of one side: each group's worst ten, in full to the paths
# file, read back as {slack startpoint endpoint group} and sorted
proc worst_paths {side count} {
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count $count -sort_by_slack -digits 2 -no_line_splits
  }
  if {$::paths_file ne ""} {
    puts $::paths_file "# $::mode $::corner, [dict get {max setup min hold} $side]\n$text"
  }
  set paths {}
  set path {}
  set starts 0
  foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      incr starts
      set path [dict create start $name]
    } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
      dict set path end $name
    } elseif {[regexp {^Path Group: (\S.*)$} $line -> name]} {
      dict set path group $name
    } elseif {[regexp {^\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      if {![dict exists $path start] || ![dict exists $path end]} {
        fault report "a $side path's slack without its start or end point"
        continue
      }
      if {![dict exists $path group]} {
        dict set path group ?
      }
      lappend paths [list $slack [dict get $path start] [dict get $path end] [dict get $path group]]
      set path {}
    }
  }
  if {$starts == 0} {
    fault report "report_checks -path_delay $side printed no path: [string range [string trim $text] 0 200]"
  } elseif {[llength $paths] != $starts} {
    fault report "report_checks -path_delay $side: $starts paths but [llength $paths] slacks read"
  }
  return [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]]
}

# Read the settings
set mode [env_or SDC_MODE ""]
set corner [env_or FLAT_CORNER ""]
if {$mode ni {func shift}} {
  set mode ?
  stop settings "SDC_MODE must be func or shift"
}
if {$corner ni {slow fast}} {
  set corner ?
  stop settings "FLAT_CORNER must be slow or fast"
}
puts "flat: $top, mode $mode, corner $corner"

set top_netlist [require_env FLAT_TOP_NETLIST]
set top_spef [require_env FLAT_TOP_SPEF]
set slice_netlist [require_env FLAT_SLICE_NETLIST]
set slice_spef [require_env FLAT_SLICE_SPEF]
set sdc [require_env FLAT_SDC]
set lib_dir [require_env FLAT_LIB_DIR]
set macro_lib [require_env FLAT_MACRO_LIB]
set vts [env_or FLAT_VT "RVT LVT SLVT"]
set slice_count [env_or FLAT_SLICES 8]
set paths_file ""
if {[env_or FLAT_PATHS ""] ne ""} {
  set paths_file [open $::env(FLAT_PATHS) w]
}

# Find the corner's Liberty files
set kit_corner [dict get {slow SS fast FF} $corner]
set libs {}
foreach vt $vts {
  foreach {family date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SEQ 220123 {} SIMPLE 211120 .gz} {
    lappend libs [file join $lib_dir asap7sc7p5t_${family}_${vt}_${kit_corner}_nldm_$date.lib$suffix]
  }
}
lappend libs $macro_lib
foreach path $libs {
  require_file liberty $path
}
foreach {item path} [list netlist $top_netlist netlist $slice_netlist spef $top_spef spef $slice_spef sdc $sdc] {
  require_file $item $path
}

# Set the corner role, which picks the macro derate
# The memories have only a typical view, read at both corners, so the slow
# session takes the constraints' late derate of 1.52 and the fast one the
# early derate of 0.69.
set ::env(SIGNOFF_ROLE) $corner
unset -nocomplain ::env(SDC_NO_DRIVERS)

# Link the slices as their routed netlist, not their Liberty model
# The hierarchy stays, so that each slice instance takes its own SPEF.
set start [clock milliseconds]
foreach path $libs {
  read_liberty $path
}
if {[llength [get_lib_cells -quiet */$block]]} {
  stop link "a Liberty model of $block is loaded, so its instances would not be timed flat"
}
read_verilog $slice_netlist
read_verilog $top_netlist
if {[catch {link_design -hier $top} message]} {
  stop link "link_design $top failed: $message"
}

# Check the link
set leaves 0
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  incr leaves
  if {[get_property $inst liberty_cell] in {"" NULL}} {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if {[llength $unlinked]} {
  stop link "instances without a cell ([llength $unlinked]): [join [lrange $unlinked 0 9] {, }]"
}
set slices {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq $block} {
    lappend slices [get_full_name $inst]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != $slice_count} {
  stop link "[llength $slices] instances of $block ([join $slices {, }]), not $slice_count"
}
foreach slice $slices {
  if {![get_property [get_cells $slice] is_hierarchical]} {
    stop link "$slice is not linked as the netlist of $block"
  }
}
passed link [format "%d leaf instances, %s as the netlist of %s, %.0f s" $leaves [join $slices {, }] $block \
  [expr {([clock milliseconds] - $start) / 1000.0}]]

# Read the parasitics, the top's and then the slice's once for each instance
# The kit has one set of extraction rules and the flow writes one SPEF a
# level, which is read for both corners.
set start [clock milliseconds]
read_parasitics spef $top_spef
foreach slice $slices {
  read_parasitics spef $slice_spef -path $slice
}

# Check the annotation
# The flow's netlist keeps outputs that drive nothing (spare adder outputs,
# clock buffers left without sinks), so a driver without parasitics counts
# only where its net has loads.
set annotation [annotation 1]
if {$annotation ne ""} {
  lassign $annotation none partial pins
  set dangling 0
  set missing {}
  foreach section {none partial} {
    foreach name [dict get $pins $section] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        lappend missing "$name (not found)"
      } elseif {$section eq "partial" || [wire_loads $pin] > 0} {
        lappend missing "$name ([dict get {none unannotated partial {partly annotated}} $section])"
      } else {
        incr dangling
      }
    }
  }
  if {$dangling} {
    note "$dangling drivers without parasitics drive no load and are left out"
  }
  if {[llength $missing]} {
    fault unannotated "[llength $missing] nets with loads lack parasitics, in whole or in part:\
      [join [lrange $missing 0 9] {, }][expr {[llength $missing] > 10 ? ", ..." : ""}]"
  } else {
    passed unannotated [format "every net with loads annotated, %.0f s" \
      [expr {([clock milliseconds] - $start) / 1000.0}]]
  }
}

# Read the constraints after the tree, as sign-off does
set start [clock milliseconds]
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop sdc "read_sdc $sdc failed: $message"
}
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} {
  stop sdc "$sdc creates no clock"
}
foreach clock [all_clocks] {
  puts [format "flat: clock %s, period %.1f ps" [get_name $clock] [get_property $clock period]]
}

# Count the port budgets from the top's own registers
# The specification's budgets count from the mean clock arrival at the top's
# registers, as sign-off times the top with the slices as their models. Read
# flat, the SDC's reference would be the register nearest the mean of all
# registers, the slices' too, which lay 27 ps earlier than the top's at SS in
# the 1.2 GHz grade (31 ps in A0). The delays of every port are set again
# against the top's register nearest the top's mean, unless FLAT_PORT_REFERENCE
# is all.
proc top_reference {clock} {
  set clock [get_name [lindex [get_clocks $clock] 0]]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [string first / [get_full_name $pin]] != [string last / [get_full_name $pin]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.eE+\]+):(\[-0-9.eE+\]+)" $text -> early late]} {
      lappend arrivals [list [expr {($early + $late) / 2}] $pin]
    }
  }
  if {![llength $arrivals]} {
    stop sdc "no register of the top is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
  set ranked [lsort -real -index 0 [lmap entry $arrivals {list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]}]]
  return [list $mean [lindex $ranked 0 1] [llength $arrivals]]
}
set port_reference [env_or FLAT_PORT_REFERENCE top]
if {$port_reference ni {top all}} {
  stop settings "FLAT_PORT_REFERENCE must be top or all, not $port_reference"
}
if {$port_reference eq "top"} {
  close [file tempfile written flat_ports.sdc]
  write_sdc $written
  set file [open $written]
  set lines [split [read $file] "\n"]
  close $file
  file delete $written
  foreach name {core fabric} {
    if {![info exists ::$name] || ![dict exists [set ::$name] -reference_pin]} {
      continue
    }
    set clock [dict get [set ::$name] -clock]
    lassign [top_reference $clock] mean pin count
    set old [get_full_name [dict get [set ::$name] -reference_pin]]
    set moving {}
    set ports {input {} output {}}
    foreach line $lines {
      if {[regexp {^set_(input|output)_delay } $line -> direction]
          && [string first "-clock \[get_clocks \{$clock\}\]" $line] >= 0
          && [string first "-reference_pin" $line] >= 0} {
        if {![regexp {\[get_ports \{([^\}]*)\}\]$} $line -> names]} {
          stop sdc "a written port delay names no ports: $line"
        }
        dict lappend ports $direction {*}$names
        regsub -- {-reference_pin \[get_pins \{[^\}]*\}\]} $line "-reference_pin \[get_pins \{[get_full_name $pin]\}\]" line
        lappend moving $line
      }
    }
    # The old delays go first, or the new ones would stand beside them
    foreach direction {input output} {
      set names [lsort -unique [dict get $ports $direction]]
      if {[llength $names]} {
        unset_${direction}_delay -clock $clock [get_ports $names]
      }
    }
    foreach line $moving {
      eval $line
    }
    set moved [llength $moving]
    if {$moved == 0} {
      stop sdc "no port delay of $clock counts from $old in the written constraints"
    }
    dict set ::$name -reference_pin $pin
    note [format "%d port delays of %s moved from %s to %s, the register nearest the mean of the top's %d, %.1f ps" \
      $moved $clock $old [get_full_name $pin] $count $mean]
  }
}

# Name the budgets' reference registers
foreach name {core fabric} {
  if {[info exists ::$name] && [dict exists [set ::$name] -reference_pin]} {
    puts "flat: port budgets of [dict get [set ::$name] -clock] count from\
      [get_full_name [dict get [set ::$name] -reference_pin]]"
  }
}

# Check setup and hold
set sides {max setup min hold}
foreach {side check} $sides {
  set figures [slack_figures $side]
  if {![dict exists $figures worst] || ![dict exists $figures tns]} {
    continue
  }
  set message [format "worst slack %s ps, tns %s ps, %d violating endpoints" [dict get $figures worst] \
    [dict get $figures tns] [dict get $figures violating]]
  set worst [dict get $figures worst]
  if {$worst eq "INF"} {
    fault $check "no $check check is timed"
  } elseif {$worst eq "-INF" || $worst < 0 || [dict get $figures violating] > 0 || [dict get $figures tns] < 0} {
    fault $check $message
  } else {
    passed $check $message
  }
}

# List the worst paths
foreach {side check} $sides {
  set paths [worst_paths $side 10]
  puts "flat: the [llength $paths] worst $check paths"
  foreach path $paths {
    lassign $path slack from to group
    puts [format "flat:   %9.2f  %s -> %s  (%s)" $slack $from $to $group]
  }
}
if {$paths_file ne ""} {
  close $paths_file
}

# Further reports of a session, read between runs
if {[env_or FLAT_EXTRA ""] ne ""} {
  source $::env(FLAT_EXTRA)
}
puts [format "flat: timing took %.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Report the verdict
if {$faults > 0} {
  puts "FLAT TIMING FAIL: $mode $corner, $faults faults in [expr {$checks + $faults}] checks"
  exit 1
}
puts "FLAT TIMING PASS: $mode $corner, $checks checks"
exit 0

# B0 trial of one routed A0 level

proc b0_fail {message} {
  puts "B0 trial: ERROR: $message"
  exit 1
}

proc b0_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    b0_fail "the setting $name is missing"
  }
  return $default
}

proc b0_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    b0_fail "missing or empty file $path"
  }
  return $path
}

set a0 [b0_env B0_A0_RESULTS]
set odb [b0_file $a0/6_final.odb]
set spef [b0_file $a0/6_final.spef]
set sdc [b0_file [b0_env B0_SDC]]
set report [b0_env B0_REPORT]
set mode [b0_env B0_MODE merged]
set budget_pct [b0_env B0_BUDGET_PCT 3]
set hold_margin [b0_env B0_HOLD_MARGIN 4]
set b0_corner [b0_env CORNERS]
if {[llength $b0_corner] != 1 || $b0_corner ni {slow fast}} {
  b0_fail "CORNERS must be one corner, slow or fast, not '$b0_corner'"
}
file delete -force $report

# Libraries of this corner, the banks' typical view among them
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb

# B0's constraints behind the built tree, with this corner's macro derate
set ::env(SDC_MODE) $mode
set ::env(SIGNOFF_ROLE) $b0_corner
set ::clock_tree_built 1
read_sdc $sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
read_spef -corner $b0_corner $spef

set block [ord::get_db_block]
set design [$block getName]

# Instances of the level: cells with a signal pin (logic, flops, buffers,
# clock cells and macros), leaving out fill, taps and decaps, as sign-off
# counts them
proc b0_signal_instances {block} {
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        incr count
        break
      }
    }
  }
  return $count
}
set instances [b0_signal_instances $block]
if {$instances == 0} {
  b0_fail "$odb holds no instance"
}
set budget [expr {int(floor($instances * $budget_pct / 100.0))}]

# Setup and hold
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_violations [sta::endpoint_violation_count max]
set hold_violations [sta::endpoint_violation_count min]

# Hold repair needs a buffer for each few picoseconds that an end misses; a
# hold buffer (BUFx2) adds about 12 ps at SS and 7 ps at FF. Count the
# buffers that the misses need, an end at a time, from the violators' report
# (one line an end). The ECO repairs to the hold margin, so the ends that
# meet hold by less than the margin count too: they are read with the margin
# added to every clock's hold uncertainty, which lowers every clocked hold
# slack by exactly the margin, and the uncertainty is then put back.
# The violators' lists go beside the flow's reports of the level
set tmp_dir [file dirname $report]
if {[info exists ::env(REPORTS_DIR)] && $::env(REPORTS_DIR) ne ""} {
  set tmp_dir $::env(REPORTS_DIR)
}
file mkdir $tmp_dir
set per_buffer [expr {$b0_corner eq "slow" ? 12.0 : 7.0}]
proc b0_hold_ends {file} {
  set ends {}
  set fh [open $file r]
  while {[gets $fh line] >= 0} {
    if {[regexp {^\s*(\S+)(?:\s+\([^)]*\))?\s+\S+\s+\S+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      if {![dict exists $ends $pin]} {
        dict set ends $pin $slack
      }
    }
  }
  close $fh
  return $ends
}
set hold_file $tmp_dir/b0_trial_${b0_corner}_hold.rpt
report_check_types -min_delay -violators -format end > $hold_file
set hold_ends [b0_hold_ends $hold_file]
if {[dict size $hold_ends] != $hold_violations} {
  puts "B0 trial: note: the violators' report lists [dict size $hold_ends] hold ends, the timer counts $hold_violations"
}

# The B0 SDC gives every clock the same hold uncertainty (B0_HOLD_UNCERTAINTY, 10 ps)
set b0_hold_uncertainty [b0_env B0_HOLD_UNCERTAINTY 10]
set_clock_uncertainty -hold [expr {$b0_hold_uncertainty + $hold_margin}] [all_clocks]
set margin_violations [sta::endpoint_violation_count min]
set margin_file $tmp_dir/b0_trial_${b0_corner}_hold_margin.rpt
report_check_types -min_delay -violators -format end > $margin_file
set margin_ends [b0_hold_ends $margin_file]
set_clock_uncertainty -hold $b0_hold_uncertainty [all_clocks]
if {abs([sta::time_sta_ui [sta::worst_slack_cmd min]] - $hold_wns) > 0.01} {
  b0_fail "the hold uncertainty could not be restored after the margin count"
}
set hold_buffers 0
dict for {pin slack} $margin_ends {
  incr hold_buffers [expr {int(ceil(-$slack / $per_buffer))}]
}

# Slew at 120 ps: every pin over the limit, and the nets they lie on. A net
# is mended by a larger driver or one buffer, so each net counts once.
set slew_file $tmp_dir/b0_trial_${b0_corner}_slew.rpt
report_check_types -max_slew -violators > $slew_file
set slew_pins {}
set slew_nets {}
set clock_slew_nets {}
set fh [open $slew_file r]
while {[gets $fh line] >= 0} {
  if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
    dict set slew_pins $pin $slack
    set net ""
    set found [get_pins -quiet $pin]
    if {[llength $found] == 0} {
      set found [get_ports -quiet $pin]
      if {[llength $found]} {
        set net [get_full_name [get_nets -quiet -of_objects $found]]
      }
    } else {
      set net [get_full_name [get_nets -quiet -of_objects $found]]
    }
    if {$net eq ""} {
      set net $pin
    }
    set db_net [$block findNet $net]
    if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} {
      dict set clock_slew_nets $net 1
    }
    dict set slew_nets $net 1
  }
}
close $fh
set slew_violation_count [sta::max_slew_violation_count]
if {[dict size $slew_pins] == 0 && $slew_violation_count > 0} {
  b0_fail "the timer counts $slew_violation_count slew violations, but none could be read from $slew_file"
}

set estimate [expr {$hold_buffers + [dict size $slew_nets]}]
set pct [expr {100.0 * $estimate / $instances}]

set out [open $report w]
puts $out "level: $design"
puts $out "corner: $b0_corner"
puts $out "mode: $mode"
puts $out "sdc: $sdc"
puts $out "database: $odb"
puts $out "parasitics: $spef (flow SPEF, read_spef -corner $b0_corner)"
puts $out [format "setup_wns_ps: %.2f" $setup_wns]
puts $out "setup_violating_endpoints: $setup_violations"
puts $out [format "hold_wns_ps: %.2f" $hold_wns]
puts $out "hold_violating_endpoints: $hold_violations"
puts $out [format "hold_margin_ps: %.1f" $hold_margin]
puts $out "hold_endpoints_below_margin: $margin_violations"
puts $out "hold_buffers_estimate: $hold_buffers"
puts $out "slew_violating_pins: [dict size $slew_pins]"
puts $out "slew_violating_nets: [dict size $slew_nets]"
puts $out "slew_violating_clock_nets: [dict size $clock_slew_nets]"
puts $out "instances: $instances"
puts $out "budget_pct: $budget_pct"
puts $out "budget_instances: $budget"
puts $out "eco_instances_estimate: $estimate"
puts $out [format "eco_instances_estimate_pct: %.2f" $pct]
puts $out "within_budget: [expr {$estimate <= $budget ? "yes" : "no"}]"
close $out

# Every section must be there
set sections {level corner mode setup_wns_ps setup_violating_endpoints hold_wns_ps
  hold_violating_endpoints hold_margin_ps hold_endpoints_below_margin hold_buffers_estimate slew_violating_pins slew_violating_nets
  slew_violating_clock_nets instances budget_instances eco_instances_estimate
  eco_instances_estimate_pct within_budget}
set text [read [set fh [open $report r]]]
close $fh
foreach section $sections {
  if {![regexp -line "^$section: \\S" $text]} {
    b0_fail "the report $report misses its section $section"
  }
}

puts "B0 trial of $design at the $b0_corner corner ($mode mode, B0 constraints):"
puts $text
if {[b0_env B0_STRICT 0]} {
  set misses {}
  if {$setup_wns < 0} {
    lappend misses [format "setup misses by %.2f ps" [expr {-$setup_wns}]]
  }
  if {$hold_wns < 0} {
    lappend misses [format "hold misses by %.2f ps" [expr {-$hold_wns}]]
  }
  if {[dict size $slew_pins] > 0} {
    lappend misses "[dict size $slew_pins] pins exceed the slew limit"
  }
  if {[llength $misses]} {
    b0_fail "$design at the $b0_corner corner: [join $misses {; }]"
  }
  puts "B0 check: $design meets setup, hold and slew at the $b0_corner corner"
}
if {[dict size $clock_slew_nets] > 0} {
  puts "B0 trial: warning: [dict size $clock_slew_nets] clock nets exceed 120 ps; the frozen tree cannot be mended by the ECO"
}

# Derivative top: trips to and from each slice, by group of pins
#
# For each of the eight slices and each group of its pins, the worst setup
# slack at SS and the worst hold slack at FF of the paths through the
# group, with the slices as their timing views, on the stage's parasitics:
# placement estimates up to the tree, global routes at 5, extracted wires
# at 6. Written as "slice group direction setup_ps hold_ps" lines, with a
# summary line for each group. A group without a timed path fails the
# report.

# The stage's design, constraints and parasitics, loaded as the stage
# report of flow/scripts/report_stage.tcl loads them, which also prints its
# worst paths
source [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts report_stage.tcl]

set groups {
  rst_n in rst_n
  bc in bc_*
  qv_data in qv_data*
  fill_start in fill_start
  fill_valid in fill_valid
  fill_data in fill_data*
  ps out ps_*
  fill_busy out fill_busy
}
set worst {}
set failed 0
puts "trips: stage $::env(REPORT_SOURCE)"
foreach slice {0 1 2 3 4 5 6 7} {
  foreach {group direction pattern} $groups {
    set pins [get_pins -quiet u_slice_$slice/$pattern]
    set slacks {}
    foreach {side corner} {max slow min fast} {
      set paths [find_timing_paths -path_delay $side -corner $corner -through $pins \
        -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        lappend slacks none
        incr failed
        continue
      }
      lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
    }
    lassign $slacks setup hold
    puts [format "trip u_slice_%d %-10s %-3s setup %8s hold %8s" $slice $group $direction $setup $hold]
    foreach {kind value} [list setup $setup hold $hold] {
      if {$value eq "none"} {
        continue
      }
      set key "$group $kind"
      if {![dict exists $worst $key] || $value < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $value u_slice_$slice]
      }
    }
  }
}
foreach {group direction pattern} $groups {
  foreach kind {setup hold} {
    if {[dict exists $worst "$group $kind"]} {
      lassign [dict get $worst "$group $kind"] value slice
      puts [format "trips worst %-10s %-5s %8s at %s" $group $kind $value $slice]
    }
  }
}
if {$failed > 0} {
  puts "TRIPS FAIL: $failed groups without a timed path"
  exit 1
}
puts "TRIPS DONE"

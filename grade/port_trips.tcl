# Outside trips of the slice's ports, from flat timing of the top
#
# For each port group of each slice instance, the worst path through the
# group at this session's corner is split at the slice's boundary. An
# input's outside trip is the data's arrival at its first pin inside the
# slice, and an output's the time from its last pin inside the slice to the
# capturing register, both counted against the mean clock arrival at the
# slice's own registers, as the slice's port budgets are. Written as
# "slice group direction side trip_ps inside_ps slack_ps" lines to
# GRADE_TRIPS.

set trip_groups {
  rst_n in rst_n
  bc in bc_*
  qv_data in qv_data*
  fill_start in fill_start
  fill_valid in fill_valid
  fill_data in fill_data*
  ps out ps_*
  fill_busy out fill_busy
}
set trips_file [open $::env(GRADE_TRIPS) w]
set trip_side [expr {[info exists ::env(GRADE_TRIP_SIDE)] ? $::env(GRADE_TRIP_SIDE) : "max"}]

# Mean clock arrival at a slice's rising-edge registers, in ps
proc slice_mean_clock {slice side} {
  set sum 0.0
  set count 0
  foreach pin [get_pins $slice/*/CLK] {
    set cell [get_property [$pin instance] ref_name]
    if {![string match DFF* $cell] && ![string match SDF* $cell]} {
      continue
    }
    set value [get_property $pin [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
    if {$value ne "" && $value ne "INF" && $value ne "-INF"} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  if {$count == 0} {
    error "port trips: no register clock pin found in $slice"
  }
  return [expr {$sum / $count}]
}

foreach slice $slices {
  set mean [slice_mean_clock $slice $trip_side]
  foreach {group direction pattern} $trip_groups {
    set pins [get_pins -quiet $slice/$pattern]
    if {![llength $pins]} {
      error "port trips: no pin $slice/$pattern"
    }
    set ends [find_timing_paths -path_delay $trip_side -through $pins -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      puts $trips_file "$slice $group $direction $trip_side unconstrained - -"
      continue
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set inside {}
    foreach point $points {
      set name [get_full_name [get_property $point pin]]
      lappend inside [expr {[string first "$slice/" $name] == 0}] [get_property $point arrival]
    }
    set slack [get_property $end slack]
    if {$direction eq "in"} {
      # first point inside
      set cut ""
      foreach {in arrival} $inside {
        if {$in} { set cut $arrival; break }
      }
      set trip [expr {$cut - $mean}]
      set need [expr {[get_property [lindex $points end] arrival] - $cut}]
    } else {
      # last point inside
      set cut ""
      foreach {in arrival} $inside {
        if {$in} { set cut $arrival }
      }
      set trip [expr {[get_property [lindex $points end] arrival] - $cut}]
      set need [expr {$cut - $mean}]
    }
    puts $trips_file [format "%s %s %s %s %.1f %.1f %.1f" $slice $group $direction $trip_side $trip $need $slack]
  }
}
close $trips_file
puts "port trips: written to $::env(GRADE_TRIPS)"

# Violating endpoints of a timed session, each with its worst path's start
# point, written as "side slack_ps startpoint endpoint" lines to GRADE_VIOLATORS

set violators_file [open $::env(GRADE_VIOLATORS) w]
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 200000 -endpoint_path_count 1 -slack_max 0]
  foreach end $ends {
    set from_pin [get_full_name [get_property $end startpoint]]
    set to_pin [get_full_name [get_property $end endpoint]]
    puts $violators_file [format "%s %.1f %s %s" $side [get_property $end slack] $from_pin $to_pin]
  }
  puts "violators: $side, [llength $ends] endpoints"
}
close $violators_file

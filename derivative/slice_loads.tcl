# Derivative top: load on every output pin of the eight slices
#
# The slice was closed with 10 fF on each output. For each output pin of
# each slice, the total capacitance of its net at SS (pins and extracted
# wire, from the stage's SPEF), as report_net prints it, the larger where
# it gives two. Written as
# "load PIN FF" lines and a summary; a pin over 10 fF, or a net whose load
# cannot be read, fails the report.

# The stage's design, constraints and parasitics, loaded as the stage
# report of flow/scripts/report_stage.tcl loads them, which also prints its
# worst paths
source [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts report_stage.tcl]

set limit 10.0
set count 0
set over 0
set unread 0
set worst 0.0
set worst_pin ""
foreach slice {0 1 2 3 4 5 6 7} {
  foreach pin [get_pins u_slice_$slice/* -filter "direction == output"] {
    set name [get_full_name $pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    with_output_to_variable text { report_net -corner slow [get_full_name $net] }
    # one value, or the least and the most over the transitions, "a-b"
    if {![regexp {Total capacitance:\s+([0-9.]+)(?:-([0-9.]+))?} $text -> least most]} {
      puts "load $name unread"
      incr unread
      continue
    }
    set total [expr {$most eq "" ? $least : max($least, $most)}]
    incr count
    puts [format "load %s %.2f" $name $total]
    if {$total > $worst} {
      set worst $total
      set worst_pin $name
    }
    if {$total > $limit} {
      incr over
    }
  }
}
puts [format "loads: %d output pins, worst %.2f fF at %s, %d over %.0f fF, %d unread" \
  $count $worst $worst_pin $over $limit $unread]
if {$count == 0 || $over > 0 || $unread > 0} {
  puts "SLICE LOADS FAIL"
  exit 1
}
puts "SLICE LOADS PASS"

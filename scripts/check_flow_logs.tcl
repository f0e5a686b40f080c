# Flow log check

# Lines that fail a stage
set rules {
  unconstrained   {^Warning: There (is|are) [0-9]+ }
  unmatched       {^\[WARNING STA-[0-9]+\] .*(not found|does nothing)}
  placement       {^\[(WARNING|ERROR) (MPL|DPL|GPL)-[0-9]+\]}
  supply          {^\[(WARNING|ERROR) PSM-[0-9]+\]}
  error           {^\[ERROR [A-Z]+-[0-9]+\]}
}

# Read the arguments
if {[llength $argv] < 2} {
  puts stderr "usage: check_flow_logs.tcl LOG_DIR STAGE..."
  exit 1
}
set log_dir [lindex $argv 0]
set faults 0

proc fault {message} {
  puts "flow logs: FAIL: $message"
  incr ::faults
}

# Read each stage log, which must be there and complete
foreach stage [lrange $argv 1 end] {
  set path [file join $log_dir $stage.log]
  if {![file exists $path]} {
    fault "no log of stage $stage"
    continue
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file

  if {[lsearch -regexp $lines {^Elapsed time: }] < 0} {
    fault "$stage did not finish"
  }

  # Look for check_setup at the floorplan
  # The floorplan step runs check_setup on the whole constraints, and each
  # later step reads them again, so a fault shows in the logs as a rule's line.
  if {$stage eq "2_1_floorplan" && [lsearch -exact $lines "Floorplan check_setup"] < 0} {
    fault "$stage ran no check_setup"
  }

  # Match every line against the rules
  set found 0
  foreach line $lines {
    foreach {kind pattern} $rules {
      if {[regexp $pattern $line]} {
        fault "$stage: $kind: $line"
        incr found
        break
      }
    }
  }
  puts "flow logs: $stage, [llength $lines] lines, $found findings"
}

if {$faults > 0} {
  puts "FLOW LOG CHECK FAIL: $faults findings in $log_dir"
  exit 1
}
puts "FLOW LOG CHECK PASS: [expr {[llength $argv] - 1}] stages in $log_dir"

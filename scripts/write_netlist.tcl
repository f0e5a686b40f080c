# Netlist of a placed level

source [file join [file dirname [info script]] scan_trace.tcl]

# Read the placed level
foreach name {NETLIST_DESIGN NETLIST_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set design $::env(NETLIST_DESIGN)
set output $::env(NETLIST_OUTPUT)
puts "netlist: reading $design"
load_layout $design
set block [ord::get_db_block]

# Trace the chains before any port is taken off
if {[info exists ::env(NETLIST_CHAINS)]} {
  set block_chains {}
  if {[info exists ::env(NETLIST_BLOCK_CHAINS)]} {
    set file [open $::env(NETLIST_BLOCK_CHAINS)]
    foreach line [split [string trim [read $file]] "\n"] {
      if {![regexp {^([0-9]+) (\S+) ([0-9]+) ([0-9]+)$} $line -> chain clock flops inversions]} {
        error "$::env(NETLIST_BLOCK_CHAINS): unparsed line: $line"
      }
      dict set block_chains $chain [list $flops $inversions]
    }
    close $file
  }

  set chains {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
      lappend chains $chain
    }
  }
  set taken [dict create]
  set table {}
  foreach chain [lsort -integer $chains] {
    set trace [trace_chain $block $chain "" $taken]
    if {[dict get $trace fault] ne ""} {
      error "chain $chain [dict get $trace fault]"
    }
    foreach flop [dict get $trace flops] {
      dict set taken $flop $chain
    }
    set flops [llength [dict get $trace flops]]
    set inversions [dict get $trace inversions]
    foreach entry [dict get $trace blocks] {
      if {![dict exists $block_chains $chain]} {
        error "chain $chain runs through [[lindex $entry 1] getName], whose chains are not given"
      }
      lassign [dict get $block_chains $chain] block_flops block_inversions
      incr flops $block_flops
      incr inversions $block_inversions
    }
    if {$flops == 0} {
      error "chain $chain holds no flop"
    }
    lappend table [list $chain [dict get $trace clock] $flops $inversions]
    puts [format "netlist: chain %d on %s, %d flops, %d inversions" $chain [dict get $trace clock] $flops $inversions]
  }

  # Write the chain table
  file mkdir [file dirname $::env(NETLIST_CHAINS)]
  set file [open $::env(NETLIST_CHAINS) w]
  foreach row $table {
    puts $file [join $row " "]
  }
  close $file

  # Write the same for the testbench
  set file [open [file rootname $::env(NETLIST_CHAINS)].svh w]
  puts $file "// Written by scripts/write_netlist.tcl from [file tail $design]"
  puts $file "localparam int CHAINS = [llength $table];"
  puts $file "localparam int LENGTH \[CHAINS\] = '{[join [lmap row $table {lindex $row 2}] {, }]};"
  puts $file "localparam bit INVERTED \[CHAINS\] = '{[join [lmap row $table {expr {[lindex $row 3] % 2}}] {, }]};"
  close $file
}

# Take ports off the copy, leaving their nets inside
set removed 0
if {[info exists ::env(NETLIST_REMOVE_PORTS)]} {
  foreach pattern $::env(NETLIST_REMOVE_PORTS) {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
      }
    }
  }
  puts "netlist: $removed ports taken off"
}

# Leave out the cells without logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
file mkdir [file dirname $output]
write_verilog -remove_cells [lsort -unique $physical] $output
puts "netlist: [$block getName] written to $output"

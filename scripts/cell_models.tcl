# Cell models for netlist simulation

# Read the arguments
if {[llength $argv] < 2} {
  puts stderr "usage: cell_models.tcl OUTPUT MODEL..."
  exit 1
}
set output [lindex $argv 0]
set primitives [dict create]
set modules {}

# Read each model file
foreach path [lrange $argv 1 end] {
  if {![file exists $path]} {
    puts stderr "cell models: missing $path"
    exit 1
  }
  set file [open $path]
  set text [read $file]
  close $file

  # Split into primitives, and cells with their timescale and celldefine lines
  set pending ""
  set block ""
  set kind ""
  foreach line [split $text "\n"] {
    if {$kind eq ""} {
      if {[regexp {^\s*primitive\s+(\w+)} $line -> name]} {
        set kind primitive
        set block "$line\n"
      } elseif {[regexp {^\s*module\s+(\w+)} $line -> name]} {
        set kind module
        set block "$pending$line\n"
        set pending ""
      } elseif {[regexp {^\s*`(timescale|celldefine)} $line]} {
        append pending "$line\n"
      }
      continue
    }
    append block "$line\n"
    if {$kind eq "primitive" && [regexp {^\s*endprimitive} $line]} {
      if {![dict exists $primitives $name]} {
        dict set primitives $name $block
      }
      set kind ""
    } elseif {$kind eq "module" && [regexp {^\s*endmodule} $line]} {
      if {[string match *`celldefine* $block]} {
        append block "`endcelldefine\n"
      }
      lappend modules $name $block
      set kind ""
    }
  }
  if {$kind ne ""} {
    puts stderr "cell models: $path ends inside $kind $name"
    exit 1
  }
}

# Write every primitive once
# The kit ships models of its RVT cells alone, each file with its own copy of
# the flop and latch primitives.
file mkdir [file dirname $output]
set file [open $output w]
puts $file "// Written by scripts/cell_models.tcl from the kit's RVT cell models"
dict for {name block} $primitives {
  puts $file $block
}

# Copy each RVT cell to its LVT and SLVT twins, which share its function
set cells 0
foreach {name block} $modules {
  if {![string match *_ASAP7_75t_R $name]} {
    puts stderr "cell models: $name is no RVT cell"
    exit 1
  }
  foreach flavour {R L SL} {
    puts $file [string map [list "${name}" [string range $name 0 end-1]$flavour] $block]
    incr cells
  }
}
close $file
puts "cell models: [dict size $primitives] primitives and $cells cells in $output"

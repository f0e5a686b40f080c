# Clock arrival of the registers on port paths against the mean of all the
# level's registers, at each corner of the session: one line a register that
# lies outside GRADE_WINDOW ps (default 0, all of them), then a summary

set window [expr {[info exists ::env(GRADE_WINDOW)] ? $::env(GRADE_WINDOW) : 0}]
set skip_ports {clk hclk rst_n hresetn scan_en}

proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

set port_registers {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $skip_ports || [string match scan_* $name]} continue
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only]
  } else {
    set pins [get_fanin -to $port -startpoints_only]
  }
  foreach pin $pins {
    if {[catch {$pin instance} inst] || $inst eq "NULL" || [get_full_name $inst] eq ""} continue
    if {[get_property $inst is_macro] || [get_pins -quiet [get_full_name $inst]/CLK] eq ""} continue
    dict set port_registers [get_full_name $inst] $name
  }
}
set corners [lmap scene [sta::scenes] { $scene name }]
foreach corner $corners {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set value [rise_arrival $pin $corner]
    if {$value ne ""} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]
  set late 0
  set early 0
  set worst 0.0
  dict for {inst port} $port_registers {
    set pin [get_pins -quiet $inst/CLK]
    if {$pin eq ""} continue
    set value [rise_arrival $pin $corner]
    if {$value eq ""} continue
    set offset [expr {$value - $mean}]
    if {abs($offset) > abs($worst)} { set worst $offset }
    if {$offset > $window} { incr late }
    if {$offset < -$window} { incr early }
    if {abs($offset) > $window && $window > 0} {
      puts [format "port register: %s %s %+.1f ps (%s)" $corner $inst $offset $port]
    }
  }
  puts [format "port registers: %s, %d registers, mean of %d at %.1f ps; %d later and %d earlier than %s ps; worst %+.1f ps" \
    $corner [dict size $port_registers] $count $mean $late $early $window $worst]
}

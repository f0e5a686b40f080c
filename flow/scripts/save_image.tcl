# Layout picture

set lef_list [open $::env(IMAGE_LEFS)]
foreach lef [split [string trim [read $lef_list]] "\n"] {
  read_lef $lef
}
close $lef_list
read_def $::env(IMAGE_DEF)

# Show cells, macros and pins, and the signal wires of a routed level; leave
# out the supply grid and the rails
proc draw_layout {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Special Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  if {[info exists ::env(IMAGE_NETS)] && $::env(IMAGE_NETS)} {
    foreach kind {Signal Clock Reset Scan} {
      gui::set_display_controls "Nets/$kind" visible true
    }
  }
  gui::fit
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  save_image -resolution [expr {$width / $::env(IMAGE_WIDTH)}] $::env(IMAGE_FILE)
}

gui::show "draw_layout" false
puts "Picture written to $::env(IMAGE_FILE)"

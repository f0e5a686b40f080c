# Grade top slice placement

source [file join [file dirname [file normalize [info script]]] .. flow scripts top_floorplan.tcl]

# Capture enables at the tile control
# Each column's capture_open register takes feat_valid through the tile
# control's next state and drives only its column's clock gate. In the
# capture fence the placer puts it beside that gate, up to 650 um from the
# feature handshake pins, so the whole distance falls on the input port's
# path, which has 0.833 ns less the 410 ps budget and the tree's derate. In
# the tile control's fence the distance falls on the register-to-gate path,
# which has the whole period.
set block [ord::get_db_block]
set tile_group [$block findGroup tile_control]
set capture_group [$block findGroup capture]
if {$tile_group eq "NULL" || $capture_group eq "NULL"} {
  error "grade floorplan: the tile_control and capture fences are missing"
}
set moved 0
foreach inst [$block getInsts] {
  if {[string match {u_tile_ctrl.g_capture*.capture_open*} [$inst getName]]} {
    $capture_group removeInst $inst
    $tile_group addInst $inst
    incr moved
  }
}
if {$moved != 8} {
  error "grade floorplan: expected 8 capture enable registers, found $moved"
}
puts "Fence tile_control: $moved capture enable registers moved in from the capture fence"

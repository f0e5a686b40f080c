# Routed repair

# Repair on extracted wires after the detailed route. The top has room to
# spare, so area is priced low against period. The margins are A0's unless
# ROUTE_SETUP_MARGIN and ROUTE_HOLD_MARGIN (ps) give others.
set setup_margin 15
set hold_margin 8
if {[info exists ::env(ROUTE_SETUP_MARGIN)] && $::env(ROUTE_SETUP_MARGIN) ne ""} {
  set setup_margin $::env(ROUTE_SETUP_MARGIN)
}
if {[info exists ::env(ROUTE_HOLD_MARGIN)] && $::env(ROUTE_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(ROUTE_HOLD_MARGIN)
}
# FLOW_SLICE_HOLD_UNCERTAINTY_PS (ps) sets the hold uncertainty at the
# slices' clock pins for this repair alone (flow/ongole_cle/config.mk gives
# the reason), and is taken off again before the stage writes its constraints.
set slice_pins {}
if {[info exists ::env(FLOW_SLICE_HOLD_UNCERTAINTY_PS)] && $::env(FLOW_SLICE_HOLD_UNCERTAINTY_PS) ne ""} {
  set slice_pins [get_pins -quiet u_slice_*/clk]
  if {[llength $slice_pins] == 0} {
    error "FLOW_SLICE_HOLD_UNCERTAINTY_PS is set, but no slice clock pin was found"
  }
  set_clock_uncertainty -hold $::env(FLOW_SLICE_HOLD_UNCERTAINTY_PS) $slice_pins
  puts "Routed repair: hold uncertainty of $::env(FLOW_SLICE_HOLD_UNCERTAINTY_PS) ps at [llength $slice_pins] slice clock pins"
}
set_opt_config -area_per_period 20
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
if {[llength $slice_pins] > 0} {
  unset_clock_uncertainty -hold $slice_pins
}

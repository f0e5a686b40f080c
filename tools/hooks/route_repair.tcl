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
set_opt_config -area_per_period 20
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Routed repair

# Repair on extracted wires after the detailed route. The top has room to
# spare, so area is priced low against period.
set_opt_config -area_per_period 20
repair_routed_timing -setup_margin 15 -hold_margin 8 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

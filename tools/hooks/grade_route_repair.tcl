# Routed repair of the 1.2 GHz grade's top

# The grade's top closes its worst ends, the input ports', with little or no
# slack to spare. A repair that cannot close them would stop early and leave
# the nearer ends open too, so it is told to close every end within reach,
# to keep any round that gains, and to move the clocks of late registers on
# a narrow miss. The margins are the grade's (grade/grade.mk).
set_opt_config -area_per_period 20
set_opt_config -close_reachable 1
repair_routed_timing -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -all_gains -more_rounds

# SLVT share back under the specification's limit
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
source $::env(VT_SHARE_SCRIPT)

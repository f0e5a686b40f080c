# Slice settings with the top layer of the level above

export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export SCAN_CHAINS = clk {0 1 2 3}

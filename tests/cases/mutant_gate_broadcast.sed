# Broadcast whose gate for slice 1 stays shut in reset (mutant check, cle_broadcast.sv:91)
91s/\.enable(half_valid\[HALF\] | ~rst_n),/.enable(half_valid[HALF] | (~rst_n \& (slice != 1))),/

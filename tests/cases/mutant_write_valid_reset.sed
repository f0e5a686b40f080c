# Alignment network with write_valid loading its input in reset too (mutant check, cle_lane_align.sv:24)
s/^      write_valid <= 1'b0;$/      write_valid <= issue_valid;/

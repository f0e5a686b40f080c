# Slice with ps_valid loading its input in reset too (mutant check, cle_slice.sv:276)
s/^      ps_valid <= 1'b0;$/      ps_valid <= stage_valid;/

# Fill unit whose level 2 pairs also wait for a cycle without a beat
s/^  assign grant\[2\] = ~grant\[0\] & ~pair_valid\[1\] & pair_valid\[2\] & ~start;$/  assign grant[2] = ~grant[0] \& ~pair_valid[1] \& pair_valid[2] \& ~start \& ~beat_valid;/

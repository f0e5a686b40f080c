# Interpolator whose gate for reorder slot 20 stays shut in reset (mutant check, cle_interp.sv:275)
275s/\.enable(write | ~rst_n),/.enable(write | (~rst_n \& (slot != 20))),/

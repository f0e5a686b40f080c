# Bank scheduler whose second fetch-origin gate stays shut in reset, in every
# slice (mutant check, cle_bank_sched.sv:219, drawn in u_slice_4)
219s/\.enable(load_fetch | ~rst_n),/.enable(load_fetch | (~rst_n \& (half != 1))),/

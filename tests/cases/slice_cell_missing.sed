# Top netlist whose u_slice_3 names a cell that no netlist or Liberty holds
s/^\( *\)cle_slice u_slice_3 /\1cle_slice_missing u_slice_3 /

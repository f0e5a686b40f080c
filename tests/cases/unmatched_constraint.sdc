# Slice constraints with two faults added

# An exception on a register that does not exist
set_false_path -to [get_cells u_fill.no_such_register*]

# A clock gate held still, which leaves the registers behind it unclocked
set_case_analysis 0 [get_pins {u_fill.g_write[0].u_gate.u_icg/CLK}]

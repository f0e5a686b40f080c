# Ongole-CLE slice constraints, B0 stepping

# A0's constraints of the slice, from this file's own folder so that the
# flow, the ECO scripts and sign-off find them from any working folder
set b0_a0_sdc [file join [file dirname [file dirname [file normalize [info script]]]] constraints cle_slice.sdc]
source $b0_a0_sdc

# Hold uncertainty: B0 holds every clock to 10 ps (A0: 6 ps) after the sibling
# part's correlation. Setup uncertainty stays at A0's 27 ps.
set_clock_uncertainty -hold 10 [all_clocks]

# Maximum transition: B0 allows 120 ps (A0: 160 ps) on every pin, on data and
# clock paths alike. The design-wide limit replaces A0's 160 ps, and the
# per-clock limits keep the clock and data sides of every clock at 120 ps too.
set_max_transition 120 [current_design]
set_max_transition 120 -clock_path [all_clocks]
set_max_transition 120 -data_path [all_clocks]

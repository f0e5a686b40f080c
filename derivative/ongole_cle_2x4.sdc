# Ongole-CLE top constraints, derivative in two rows of four slices
#
# The derivative is timed as B0 is: B0's constraints (eco/ongole_cle_b0.sdc,
# which sources A0's), with 10 ps of hold uncertainty on every clock and
# 120 ps of transition. Clocks, port budgets and modes do not change with
# the outline. The flow reads a copy of this file from its results folder,
# so the project's folder comes from D2X4_PROJECT where that is set, and
# from this file's own place otherwise.
if {[info exists ::env(D2X4_PROJECT)] && $::env(D2X4_PROJECT) ne ""} {
    set d2x4_project $::env(D2X4_PROJECT)
} else {
    set d2x4_project [file dirname [file dirname [file normalize [info script]]]]
}
source [file join $d2x4_project eco ongole_cle_b0.sdc]

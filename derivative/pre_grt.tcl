# Derivative top: global route set-up

# The one-row top's set-up, then the clock balance between the rows on
# global routes
source [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts top_pre_grt.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

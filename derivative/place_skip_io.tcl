# Derivative top: after the first global placement

# The scan chains of the one-row top's flow, then the repeaters of the nets
# that cross a row
source [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts scan_stitch.tcl]
source [file join [file dirname [info script]] cross_row.tcl]

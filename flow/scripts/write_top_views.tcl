# Block views of the top

# Give the typical corner the kit's typical cells and the slice's typical
# view, which the top's settings leave out
if {![info exists ::env(TYPICAL_LIB_FILES)]} {
  set ::env(TYPICAL_LIB_FILES) "$::env(TC_NLDM_LIB_FILES) $::env(SLICE_VIEWS)/cle_slice_typical.lib"
}

# Write them as the slice's are written
source [file join [file dirname [info script]] write_views.tcl]

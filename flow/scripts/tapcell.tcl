# Tap and end cells

# Taps stand 50 um apart in a row, and alternate rows are offset by 25 um, so
# no cell is more than 25 um from a tap in its own row and 13 um from one in
# the row that shares its well
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Well taps and end caps
# Rows are cut one halo around each macro. Taps stand at most TAP_DISTANCE
# apart, so every cell is well inside the 30 um that the kit allows.

tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

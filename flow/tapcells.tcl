# Tap cells

# Cut rows around the macros and tap every row
tapcell -tapcell_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

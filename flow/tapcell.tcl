# Rows are cut to the macro halos, and pieces narrower than 14 um, which
# would get no tap, are dropped.
tapcell \
  -distance 14 \
  -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x 10 \
  -halo_width_y 10 \
  -row_min_width 14

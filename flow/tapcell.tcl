# Row cuts and taps

# Cut the rows 10 um around every macro, and drop row pieces too short for a tap
cut_rows -halo_width_x 10 -halo_width_y 10 -row_min_width 14

tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)

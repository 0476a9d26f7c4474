# PLACEMENT ROWS
# Rows stop short of every macro, so that its pins can be reached on Metal2.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

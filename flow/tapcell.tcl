# The kit needs no tap cells: rows are only cut round the macros and their halos.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

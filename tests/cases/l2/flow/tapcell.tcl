# the kit has no tap or end cap cells, so rows are only cut around the macros and their halos
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

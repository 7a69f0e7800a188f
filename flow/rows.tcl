# rows end at the macro keep-out
cut_rows -halo_width_x $::env(FBRX_MACRO_HALO) -halo_width_y $::env(FBRX_MACRO_HALO)

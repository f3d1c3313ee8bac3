# Rows around macros

# The kit has no tap or end cap cells, so this only clears the macro halos of rows
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# KEEP-OUTS
# Cut the rows under every macro and its keep-out, which leaves 70 um of rows in
# each 80 um channel. IHP needs no tap cells.
cut_rows -halo_width_x $::env(MACRO_KEEPOUT_X) -halo_width_y $::env(MACRO_KEEPOUT_Y)

# SPARE CELLS
source $::env(SPARE_TCL)

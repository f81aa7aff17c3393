# SIGNAL LAYERS
# The platform's tracks miss the cells' grid. Put Metal1 to Metal5 on the site
# width across and a 0.42 um pitch along the rows, nine tracks to a row.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# SUPPLY LAYER
# TopMetal1 carries only the grid, and TopMetal2 gets no tracks at all.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

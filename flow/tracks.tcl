# Routing tracks on the cells' grid
# The platform's tracks miss the cell pins, so Metal1 to Metal5 get one pitch
# in x (0.48 um, the site width) and one in y (0.42 um, a ninth of a row).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Placement rows around the SRAMs
# Rows are cut a halo away from each macro, which keeps cells clear of the
# macro edges and leaves room for pin access on the channel side.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# -----------------------------------------------------------------------------
# tracks.tcl : routing tracks on the standard-cell grid
# -----------------------------------------------------------------------------

# Metal1 to Metal5 share the cell grid (0.48 um sites, 3.78 um rows of nine
# 0.42 um tracks) in both directions. The technology pitches miss it, which
# leaves pins between tracks and slows the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

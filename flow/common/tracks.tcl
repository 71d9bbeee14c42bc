# Routing tracks

# Set tracks on the cells' grid
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
# TopMetal1 on its own pitch of the technology LEF (3.28 um: 1.64 width and 1.64 space).
# The platform's 2.28 um tracks let the detailed router use only every other one, so it
# had two thirds of the capacity that the global router counted: the nets that cross
# the partition's SRAM column shared tracks and dropped to Metal4 over the SRAMs' supply
# pins (p2: 920 Metal4 shorts; p5 with these tracks: 40 at the fourth iteration).
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# TRACKS FOR BOTH ORIENTATIONS
# The top turns row 1 by 180 degrees, which mirrors the tile's tracks about
# its center. M5 tracks half a pitch from the origin fall on themselves
# across the tile's width, and M6 tracks 12 nm up do so across the height of
# a row of tiles and the top's 11.88 um channel, as M4's kit tracks already
# do. The pins of both rows then lie on common tracks of the top.
source $::env(FLOW_DIR)/scripts/tracks.tcl
make_moved_tracks {M5 x 0.024 M6 y 0.012}

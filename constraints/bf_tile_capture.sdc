# CAPTURE MODE
# scan_en is left free and timed as a scan port, because the tester switches it
# between shift and capture on the tile's own phase.
source constraints/bf_tile_test.tcl

# SHIFT MODE
# Every chain of the tile shifts, so only the scan paths are timed.
set_case_analysis 1 [get_ports scan_en]

source constraints/bf_tile_test.tcl

# CAPTURE MODE
# The clock muxes pass the four phases, staggered as in shift. scan_en is left
# free, each bit timed as a scan port against its own phase.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_tcc_en]

source constraints/bf_ring_test.tcl

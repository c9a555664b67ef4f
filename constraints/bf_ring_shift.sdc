# SHIFT MODE
# The clock muxes pass the four phases and every chain shifts. The controller's
# own chain holds, so the divider runs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {scan_en[*]}]
set_case_analysis 0 [get_ports scan_tcc_en]

source constraints/bf_ring_test.tcl

# FUNCTIONAL MODE
# The clock muxes pass clk_ring and clk_reg, and scan and the controller's own
# chain are idle.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_en[*]}]
set_case_analysis 0 [get_ports scan_tcc_en]

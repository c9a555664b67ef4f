# FUNCTIONAL MODE
# Scan is idle in function, so the shift paths through the scan inputs of the
# flops are not timed.
set_case_analysis 0 [get_ports scan_en]

source $::env(FLOW_DIR)/scripts/scan_swap.tcl
source $::env(FLOW_DIR)/scripts/check_end_channels.tcl

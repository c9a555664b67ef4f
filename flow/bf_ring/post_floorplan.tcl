source $::env(FLOW_DIR)/scripts/scan_swap.tcl
source $::env(FLOW_DIR)/scripts/check_end_channels.tcl
source $::env(FLOW_DIR)/bf_ring/banks.tcl

# ROUTER SETTINGS
if {[info exists ::env(ROUTER_HOOK)]} {
  source $::env(ROUTER_HOOK)
}

# CORNERS
# The tile's views of each corner go with the kit's libraries of that corner.
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(LEVEL_MACROS)/bf_tile_slow.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(LEVEL_MACROS)/bf_tile_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(LEVEL_MACROS)/bf_tile_typical.lib

# CLOCK TREE
# The tiles' clock pins carry their own trees' latency in the views, and the
# top's tree is balanced against it. The tree builder's options for the top
# come from the tools' settings.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL  = $(FLOW_DIR)/scripts/pre_cts.tcl
export CTS_ARGS     = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L \
                      -root_buf BUFx12f_ASAP7_75t_L $(ROUTER_TOP_CTS_ARGS)

# REPAIR AFTER THE TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/bf_ring/post_cts.tcl
export CLOCK_TREE_SDC         = $(LEVEL_SDC)
export HOLD_SLACK_MARGIN      = 10

# Sign-off's extraction found the tiles' event wires into the counter banks
# up to 57 ps slower at the slow corner than the router's estimate once the
# tiles' clock pins were delayed (runs record 010), so setup is repaired to
# 80 ps.
export SETUP_SLACK_MARGIN     = 80

# FINISH
# The top's GDS takes the routed tile's layout for each copy.
export ADDITIONAL_GDS = $(LEVEL_MACROS)/bf_tile.gds
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/bf_ring/pre_final.tcl

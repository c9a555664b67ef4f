# CORNERS
# Setup is repaired at the slow corner and hold at the fast one in the same
# session. The typical libraries serve only the typical view.
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# CLOCK TREE
# A BUFx12 tree on M5 keeps the insertion delay near 230 ps. The tree's skew
# bound is a router option and comes from the tools' settings.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL  = $(FLOW_DIR)/bf_tile/pre_cts.tcl
export CTS_ARGS     = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L \
                      -root_buf BUFx12f_ASAP7_75t_L $(ROUTER_CTS_ARGS)

# REPAIR AFTER THE TREE
# The port budgets count from the mean clock arrival, which exists only once
# the tree is built, so the flow's own repair after the tree is skipped and
# the hook reads the constraints again before it repairs. The hold margin is
# for the top, which reads the tile's port holds from its views and times
# the tile's clock pin with its own tree's derates.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/bf_tile/post_cts.tcl
export CLOCK_TREE_SDC         = $(LEVEL_SDC)
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 5

export DESIGN_NAME     = bf_tile
export DESIGN_NICKNAME = bf_tile
export PLATFORM        = asap7

# SYNTHESIS
export SDC_FILE            = $(LEVEL_SDC)
export SYNTH_NETLIST_FILES = $(LEVEL_NETLIST)
export ASAP7_USE_VT        = LVT RVT
export CORNER              = WC
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/parasitics.tcl

# FLOORPLAN
export DIE_AREA  = 0 0 78.192 93.96
export CORE_AREA = 1.08 1.08 77.112 92.88
export FOOTPRINT_TCL      = $(FLOW_DIR)/bf_tile/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export PDN_TCL            = $(FLOW_DIR)/bf_tile/pdn.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6

# SCAN
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS      = 16
export SCAN_FIRST_INDEX = 0
export SCAN_MAX_LENGTH  = 400

# PLACEMENT
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/bf_tile/post_global_place.tcl
export SPARE_GROUPS          = $(FLOW_DIR)/bf_tile/spare_groups.tcl
export SKIP_REPORT_METRICS   = 1

# VIEWS FOR THE TOP
# The pins reach 0.2 um into the tile. The 0.3 um band along its edges
# carries no wire but in a hole 75 nm to either side of each pin on its own
# layer. A wire on the pin's track then keeps the 72 nm that M4 to M6 ask
# from a wide shape, and the tracks further out are closed.
export ABSTRACT_PIN_BAND = 0.3
export PIN_BAND_GAP      = 0.075

# LATER STAGES
# They have their own file, so that a change there restarts the flow at the
# clock tree and keeps the placement.
include $(FLOW_DIR)/bf_tile/closure.mk

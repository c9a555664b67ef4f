export DESIGN_NAME     = bf_ring
export DESIGN_NICKNAME = bf_ring
export PLATFORM        = asap7

# SYNTHESIS
export SDC_FILE              = $(LEVEL_SDC)
export SYNTH_NETLIST_FILES   = $(LEVEL_NETLIST)
export ASAP7_USE_VT          = LVT RVT
export CORNER                = WC
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/parasitics.tcl

# TILE VIEWS
export ADDITIONAL_LEFS = $(LEVEL_MACROS)/bf_tile.lef
export ADDITIONAL_LIBS = $(LEVEL_MACROS)/bf_tile_slow.lib

# FLOORPLAN
# Four tile widths and five 11.664 um channels across, two tile heights, one
# 11.88 um channel and a strip of eleven rows at each outer edge up. The strips
# hold the buffers of the agent and scan ports over the tiles. The channel
# keeps the two rows' M6 straps on one 5.4 um pattern for the M8 straps
# above them.
export DIE_AREA  = 0 0 371.088 205.74
export CORE_AREA = 0 0 371.088 205.74
export RING_CHANNEL_WIDTH  = 11.664
export RING_CHANNEL_HEIGHT = 11.88
export RING_EDGE_MARGIN    = 2.97
export FOOTPRINT_TCL      = $(FLOW_DIR)/bf_ring/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/bf_ring/post_floorplan.tcl
export MACRO_PLACE_HALO   = 1 1
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 1
export PDN_TCL            = $(FLOW_DIR)/bf_ring/pdn.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/bf_ring/post_pdn.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# END CHANNELS
# The kit's global routing keeps a quarter of every layer free.
export END_CHANNEL_ADJUSTMENT = 0.25

# SCAN
# The controller's divider and its reset synchronizer form their own chain in
# the RTL, on clk_test. The scan outputs are timed on the ring clock, so no
# chain ends on a synchronizer's first stage or on a register port flop that
# runs on clk_reg.
export SCAN_ENABLE_PORT = scan_en[0]
export SCAN_CHAINS      = 6
export SCAN_FIRST_INDEX = 128
export SCAN_MAX_LENGTH  = 400
export SCAN_EXCLUDE     = u_tcc.divider* u_tcc.u_divider_reset.*
export SCAN_NOT_LAST    = *.stage1* u_regport.request* u_regport.rp_* u_regport.hold_* u_reset.u_reg_sync.*

# PLACEMENT
# Every port gets its buffer at its pin after global placement, from the
# top's own script: the west and east ports in the end channels, the agent
# and scan ports over the tiles in the strips at the outer edges.
export DONT_BUFFER_PORTS      = 1
export PLACE_DENSITY          = 0.35
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/bf_ring/post_global_place.tcl
export SPARE_GROUPS           = $(FLOW_DIR)/bf_ring/spare_groups.tcl
export SKIP_REPORT_METRICS    = 1

# LATER STAGES
include $(FLOW_DIR)/bf_ring/closure.mk

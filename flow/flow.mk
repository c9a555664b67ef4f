# LAYOUT FLOW SETTINGS
FLOW_DIR     := $(ROOT)/flow
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIBS     := $(PLATFORM_DIR)/lib/NLDM
FLOW_CORES   := 8

# Slow corner. The RTL's kit-cell wrappers name RVT cells, LVT is the default.
FLOW_VTS := L R
SS_LIBS  := $(foreach vt,$(FLOW_VTS),\
              $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
              $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
              $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
              $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
              $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
TECH_LEF_FILE := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEF_FILE := $(foreach vt,$(FLOW_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# DFFHQx4 has no scan twin, so the flow must never size a flop into it.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN*

# SOURCES AND CONSTRAINTS
RTL_PACKAGE := $(wildcard rtl/bf_pkg.sv)
TILE_RTL    := $(RTL_PACKAGE) $(sort $(wildcard rtl/stop_*.sv rtl/bf_clock_gate.sv)) rtl/bf_tile.sv
RING_RTL    := $(RTL_PACKAGE) $(sort $(filter-out $(RTL_PACKAGE) $(TILE_RTL) rtl/bf_ring.sv,$(wildcard rtl/*.sv))) \
               rtl/bf_clock_gate.sv rtl/bf_tile.sv rtl/bf_ring.sv

# Until the constraints are written, a level takes a scratch SDC from build/sdc.
TILE_SDC := $(abspath $(firstword $(wildcard constraints/bf_tile.sdc) $(BUILD)/sdc/bf_tile.sdc))
RING_SDC := $(abspath $(firstword $(wildcard constraints/bf_ring.sdc) $(BUILD)/sdc/bf_ring.sdc))

SIGNOFF_SDC_DIR := /opt/signoff

TILE_DIR     := $(BUILD)/bf_tile
RING_DIR     := $(BUILD)/bf_ring
TILE_RESULTS := $(TILE_DIR)/results/asap7/bf_tile/base
RING_RESULTS := $(RING_DIR)/results/asap7/bf_ring/base

# CONTENT STAMPS
# The kit's flow rebuilds by file dates. A stage is restarted here only when
# the contents of its inputs change: the stage's first database is removed
# and the flow rebuilds from there. Arguments: stamp, inputs, first database.
define restart_on_change
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(strip $(4))'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; \
	else echo "inputs of $(notdir $(1)) changed: restart at $(notdir $(3))"; rm -f $(3); mv $(1).new $(1); fi
endef

# Copies a result into the flow only when it differs, and then drops the
# database built from it. Arguments: source, destination, database.
define install_on_change
	@mkdir -p $(dir $(2))
	@if ! cmp -s $(1) $(2); then cp $(1) $(2); rm -f $(3); echo "$(notdir $(2)) changed"; fi
endef

# KIT FLOW CALL
# The kit's flow also rebuilds a stage when a hook script is newer than its
# database. The stamps above judge the hooks by content, so the flow is told
# to take them as old. FLOW_ARGS adds settings for one run (a seed, say).
# The kit's settings overwrite MAKE_TRACKS, so each level's tracks script is
# given here. Arguments: level, results folder, sdc, netlist.
FLOW_ARGS ?=
orfs_call = env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) --no-print-directory \
	-f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) FLOW_DIR=$(FLOW_DIR) MAKE_TRACKS=$(FLOW_DIR)/$(1)/tracks.tcl \
	LEVEL_SDC=$(3) LEVEL_NETLIST=$(4) LEVEL_MACROS=$(RING_MACROS) NUM_CORES=$(FLOW_CORES) \
	OPENROAD_EXE=$(OPENROAD_EXE) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(ROUTER_FLOW_SETTINGS) \
	-o $(2)/1_2_yosys.v -o $(2)/1_2_yosys.sdc \
	$(foreach hook,$(wildcard $(FLOW_DIR)/$(1)/*.tcl $(FLOW_DIR)/scripts/*.tcl),-o $(hook)) $(FLOW_ARGS)

# SYNTHESIS
# Arguments: level, top, sdc, sources, black boxes, extra libraries.
define synthesize_level
	@mkdir -p $(BUILD)/$(1)/synth
	SYNTH_TOP=$(2) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_SDC=$(3) \
	SYNTH_SOURCES='$(4)' SYNTH_BLACKBOXES='$(5)' SYNTH_LIBS='$(SS_LIBS) $(6)' \
	SYNTH_PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_TECH_LEF=$(TECH_LEF_FILE) SYNTH_CELL_LEFS='$(CELL_LEF_FILE)' \
	SYNTH_DONT_USE='$(FLOW_DONT_USE)' NUM_CORES=$(FLOW_CORES) \
	$(SYNTH_CMD) > $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(BUILD)/$(1)/synth/synth.log
endef

.PHONY: synth synth-tile synth-ring place place-tile place-ring abstract-tile FORCE
synth: synth-tile synth-ring
place: place-tile place-ring

synth-tile: $(TILE_DIR)/synth/bf_tile.v
	$(call install_on_change,$<,$(TILE_RESULTS)/1_2_yosys.v,$(TILE_RESULTS)/1_synth.odb)
	$(call install_on_change,$(TILE_SDC),$(TILE_RESULTS)/1_2_yosys.sdc,$(TILE_RESULTS)/1_synth.odb)

$(TILE_DIR)/stamps/synth: FORCE
	$(call restart_on_change,$@,$(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT),$(TILE_DIR)/synth/bf_tile.v,$(SS_LIBS))

$(TILE_DIR)/synth/bf_tile.v: $(TILE_DIR)/stamps/synth
	$(call synthesize_level,bf_tile,bf_tile,$(TILE_SDC),$(TILE_RTL),,)

# The top is built on the tile's views. A change of their contents restarts
# the top's synthesis.
RING_MACROS := $(RING_DIR)/macros

synth-ring: abstract-tile
	@$(MAKE) --no-print-directory $(RING_DIR)/synth/bf_ring.v
	$(call install_on_change,$(RING_DIR)/synth/bf_ring.v,$(RING_RESULTS)/1_2_yosys.v,$(RING_RESULTS)/1_synth.odb)
	$(call install_on_change,$(RING_SDC),$(RING_RESULTS)/1_2_yosys.sdc,$(RING_RESULTS)/1_synth.odb)

$(RING_DIR)/stamps/synth: FORCE
	$(call restart_on_change,$@,$(RING_RTL) $(RING_SDC) $(SYNTH_SCRIPT) $(RING_MACROS)/bf_tile_slow.lib,$(RING_DIR)/synth/bf_ring.v,$(SS_LIBS))

$(RING_DIR)/synth/bf_ring.v: $(RING_DIR)/stamps/synth
	$(call synthesize_level,bf_ring,bf_ring,$(RING_SDC),$(RING_RTL),bf_tile,$(RING_MACROS)/bf_tile_slow.lib)

FORCE:

define newline


endef

# PLACEMENT
TILE_FLOORPLAN_INPUTS := $(FLOW_DIR)/bf_tile/config.mk $(FLOW_DIR)/bf_tile/pins.tcl $(FLOW_DIR)/scripts/pin_band.tcl $(FLOW_DIR)/bf_tile/pdn.tcl \
                         $(FLOW_DIR)/bf_tile/tracks.tcl $(FLOW_DIR)/scripts/tracks.tcl \
                         $(FLOW_DIR)/scripts/scan_swap.tcl $(FLOW_DIR)/scripts/parasitics.tcl
TILE_PLACE_INPUTS     := $(FLOW_DIR)/scripts/scan_stitch.tcl $(FLOW_DIR)/bf_tile/post_global_place.tcl \
                         $(FLOW_DIR)/scripts/spares.tcl $(FLOW_DIR)/scripts/spare_plan.tcl $(FLOW_DIR)/bf_tile/spare_groups.tcl

place-tile: synth-tile
	$(call restart_on_change,$(TILE_DIR)/stamps/floorplan,$(TILE_FLOORPLAN_INPUTS),$(TILE_RESULTS)/2_1_floorplan.odb,$(FLOW_DONT_USE) $(FLOW_ARGS))
	$(call restart_on_change,$(TILE_DIR)/stamps/place,$(TILE_PLACE_INPUTS),$(TILE_RESULTS)/3_3_place_gp.odb)
	$(call orfs_call,bf_tile,$(TILE_RESULTS),$(TILE_SDC),$(TILE_DIR)/synth/bf_tile.v) place
	$(call orfs_call,bf_tile,$(TILE_RESULTS),$(TILE_SDC),$(TILE_DIR)/synth/bf_tile.v) run \
		RUN_SCRIPT=$(FLOW_DIR)/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report_place
	$(call picture,,$(TILE_RESULTS)/3_place.def,$(TILE_DIR)/bf_tile_place.png)

RING_FLOORPLAN_INPUTS := $(FLOW_DIR)/bf_ring/config.mk $(FLOW_DIR)/bf_ring/floorplan.tcl $(FLOW_DIR)/bf_ring/pdn.tcl $(FLOW_DIR)/bf_ring/post_pdn.tcl \
                         $(FLOW_DIR)/bf_ring/tracks.tcl $(FLOW_DIR)/bf_ring/tile_sites.tcl $(FLOW_DIR)/scripts/tracks.tcl \
                         $(FLOW_DIR)/bf_ring/post_floorplan.tcl $(FLOW_DIR)/scripts/scan_swap.tcl \
                         $(FLOW_DIR)/scripts/check_end_channels.tcl $(FLOW_DIR)/scripts/parasitics.tcl \
                         $(FLOW_DIR)/bf_ring/banks.tcl $(ROUTER_HOOK) $(RING_MACROS)/bf_tile.lef
RING_PLACE_INPUTS     := $(FLOW_DIR)/scripts/scan_stitch.tcl $(FLOW_DIR)/bf_ring/post_global_place.tcl \
                         $(FLOW_DIR)/bf_ring/port_buffers.tcl $(FLOW_DIR)/scripts/spares.tcl \
                         $(FLOW_DIR)/scripts/spare_plan.tcl $(FLOW_DIR)/bf_ring/spare_groups.tcl

place-ring: synth-ring
	$(call restart_on_change,$(RING_DIR)/stamps/floorplan,$(RING_FLOORPLAN_INPUTS),$(RING_RESULTS)/2_1_floorplan.odb,$(FLOW_DONT_USE) $(FLOW_ARGS))
	$(call restart_on_change,$(RING_DIR)/stamps/place,$(RING_PLACE_INPUTS),$(RING_RESULTS)/3_3_place_gp.odb)
	$(call orfs_call,bf_ring,$(RING_RESULTS),$(RING_SDC),$(RING_DIR)/synth/bf_ring.v) place
	$(call orfs_call,bf_ring,$(RING_RESULTS),$(RING_SDC),$(RING_DIR)/synth/bf_ring.v) run \
		RUN_SCRIPT=$(FLOW_DIR)/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_report_place
	$(call picture,$(RING_MACROS)/bf_tile.lef,$(RING_RESULTS)/3_place.def,$(RING_DIR)/bf_ring_place.png)

# CLOCK TREE, ROUTING AND FINISH
# Each stage keeps its database, and the judgement is made at global route:
# detailed routing is started only from a global route without overflow.
TILE_CTS_INPUTS := $(FLOW_DIR)/bf_tile/closure.mk $(FLOW_DIR)/bf_tile/pre_cts.tcl $(FLOW_DIR)/bf_tile/post_cts.tcl $(FLOW_DIR)/scripts/pre_cts.tcl \
                   $(FLOW_DIR)/scripts/post_cts.tcl

.PHONY: cts-tile grt-tile route-tile final-tile
cts-tile: place-tile
	$(call restart_on_change,$(TILE_DIR)/stamps/cts,$(TILE_CTS_INPUTS),$(TILE_RESULTS)/4_1_cts.odb,$(ROUTER_FLOW_SETTINGS))
	$(call orfs_call,bf_tile,$(TILE_RESULTS),$(TILE_SDC),$(TILE_DIR)/synth/bf_tile.v) cts

grt-tile: cts-tile
	$(call orfs_call,bf_tile,$(TILE_RESULTS),$(TILE_SDC),$(TILE_DIR)/synth/bf_tile.v) grt

route-tile: grt-tile
	$(call orfs_call,bf_tile,$(TILE_RESULTS),$(TILE_SDC),$(TILE_DIR)/synth/bf_tile.v) route

# The kit's finish merges the GDS again on every call, with a new time stamp
# in it, and the top's sign-off then finds no run of the tile's own on that
# GDS. It runs only when the routed database is newer than the GDS.
final-tile: route-tile
	@if [ ! -f $(TILE_RESULTS)/6_final.gds ] || [ $(TILE_RESULTS)/5_route.odb -nt $(TILE_RESULTS)/6_final.gds ]; then \
	  $(call orfs_call,bf_tile,$(TILE_RESULTS),$(TILE_SDC),$(TILE_DIR)/synth/bf_tile.v) finish || exit 1; \
	fi
	$(call picture,,$(TILE_RESULTS)/6_final.def,$(TILE_DIR)/bf_tile_final.png)

# TILE VIEWS FOR THE TOP
# Written from the routed tile, one corner in each session, so that every
# view holds its own corner's delays.
TILE_VIEW_STAGE := 6_final

abstract-tile: final-tile
	@if [ ! -f $(TILE_RESULTS)/bf_tile_slow.lib ] || [ $(TILE_RESULTS)/$(TILE_VIEW_STAGE).odb -nt $(TILE_RESULTS)/bf_tile_slow.lib ]; then \
	$(foreach view,fast typical slow,\
	$(call orfs_call,bf_tile,$(TILE_RESULTS),$(TILE_SDC),$(TILE_DIR)/synth/bf_tile.v) run \
		RUN_SCRIPT=$(FLOW_DIR)/scripts/abstract.tcl ABSTRACT_STAGE=$(TILE_VIEW_STAGE) \
		ABSTRACT_VIEW=$(view) CORNERS=$(view) RUN_LOG_NAME_STEM=abstract_$(view) > /dev/null || exit 1;) \
	fi
	$(call install_on_change,$(TILE_RESULTS)/bf_tile.lef,$(RING_MACROS)/bf_tile.lef,$(RING_RESULTS)/1_synth.odb)
	$(call install_on_change,$(TILE_RESULTS)/6_final.gds,$(RING_MACROS)/bf_tile.gds,$(RING_RESULTS)/6_final.gds)
	$(foreach view,slow fast typical,\
	$(call install_on_change,$(TILE_RESULTS)/bf_tile_$(view).lib,$(RING_MACROS)/bf_tile_$(view).lib,$(RING_RESULTS)/1_synth.odb)$(newline))
	$(call install_on_change,$(TILE_RESULTS)/bf_tile_slow.latency,$(RING_MACROS)/bf_tile_slow.latency,$(RING_RESULTS)/4_1_cts.odb)

# THE TOP
RING_CTS_INPUTS := $(FLOW_DIR)/bf_ring/closure.mk $(FLOW_DIR)/bf_ring/post_cts.tcl $(FLOW_DIR)/scripts/pre_cts.tcl \
                   $(FLOW_DIR)/scripts/post_cts.tcl $(RING_MACROS)/bf_tile_slow.latency

.PHONY: cts-ring grt-ring route-ring final-ring
cts-ring: place-ring
	$(call restart_on_change,$(RING_DIR)/stamps/cts,$(RING_CTS_INPUTS),$(RING_RESULTS)/4_1_cts.odb,$(ROUTER_FLOW_SETTINGS))
	$(call orfs_call,bf_ring,$(RING_RESULTS),$(RING_SDC),$(RING_DIR)/synth/bf_ring.v) cts

grt-ring: cts-ring
	$(call orfs_call,bf_ring,$(RING_RESULTS),$(RING_SDC),$(RING_DIR)/synth/bf_ring.v) grt

route-ring: grt-ring
	$(call orfs_call,bf_ring,$(RING_RESULTS),$(RING_SDC),$(RING_DIR)/synth/bf_ring.v) route

final-ring: route-ring
	@if [ ! -f $(RING_RESULTS)/6_final.gds ] || [ $(RING_RESULTS)/5_route.odb -nt $(RING_RESULTS)/6_final.gds ]; then \
	  $(call orfs_call,bf_ring,$(RING_RESULTS),$(RING_SDC),$(RING_DIR)/synth/bf_ring.v) finish || exit 1; \
	fi
	$(call picture,$(RING_MACROS)/bf_tile.lef,$(RING_RESULTS)/6_final.def,$(RING_DIR)/bf_ring_final.png)

# HOLD AFTER ROUTING
# The flow times the functional mode alone, and on placement's estimates.
# One session for each mode, the functional one first, repairs hold on the
# routed top (eco.tcl), each from the last one's layout, and the finish
# steps then run on the result as the flow's variant eco, which sign-off
# reads. The stage runs again when the routed top, the script
# or the constraints change.
RING_ECO        := $(RING_DIR)/results/asap7/bf_ring/eco
RING_ECO_MODES  := $(shell python3 -c 'import tomllib, sys; print(*(m["name"] + ":" + ",".join(m["sdc"]) for m in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' signoff/bf_ring.toml)
ECO_HOLD_MARGIN := 5

.PHONY: eco-ring
eco-ring: final-ring
	$(call restart_on_change,$(RING_DIR)/stamps/eco,$(FLOW_DIR)/bf_ring/eco.tcl $(RING_RESULTS)/6_final.odb $(wildcard constraints/bf_ring*),$(RING_ECO)/6_1_fill.odb)
	@if [ ! -f $(RING_ECO)/6_1_fill.odb ]; then \
	  mkdir -p $(RING_ECO); \
	  input=$(RING_RESULTS)/6_final.odb; \
	  for entry in $(RING_ECO_MODES); do \
	    mode=$${entry%%:*}; \
	    $(call orfs_call,bf_ring,$(RING_RESULTS),$(RING_SDC),$(RING_DIR)/synth/bf_ring.v) run \
	      RUN_SCRIPT=$(FLOW_DIR)/bf_ring/eco.tcl RUN_LOG_NAME_STEM=eco_$$mode CORNERS=fast ECO_ROOT=$(ROOT) \
	      ECO_MODE=$$mode ECO_SDC=$${entry#*:} ECO_INPUT=$$input ECO_OUTPUT=$(RING_ECO)/eco_$$mode.odb \
	      ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) > /dev/null || exit 1; \
	    grep -h '^ECO ' $(RING_DIR)/logs/asap7/bf_ring/base/eco_$$mode.log; \
	    input=$(RING_ECO)/eco_$$mode.odb; \
	  done; \
	  cp $$input $(RING_ECO)/6_1_fill.odb; \
	  cp $(RING_RESULTS)/6_final.sdc $(RING_ECO)/6_1_fill.sdc; \
	fi
	@if [ ! -f $(RING_ECO)/6_final.gds ] || [ $(RING_ECO)/6_1_fill.odb -nt $(RING_ECO)/6_final.gds ]; then \
	  $(call orfs_call,bf_ring,$(RING_RESULTS),$(RING_SDC),$(RING_DIR)/synth/bf_ring.v) FLOW_VARIANT=eco do-6_report do-gds || exit 1; \
	fi
	$(call picture,$(RING_MACROS)/bf_tile.lef,$(RING_ECO)/6_final.def,$(RING_DIR)/bf_ring_final.png)

# PICTURES
# The router's databases are read only by the router, so pictures are drawn
# from a DEF. Arguments: level LEFs, DEF, picture.
define picture
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(TECH_LEF_FILE) $(CELL_LEF_FILE) $(1)' PICTURE_DEF=$(2) PICTURE_FILE=$(3) \
	openroad -no_init -no_splash -exit $(FLOW_DIR)/scripts/picture.tcl > $(basename $(3)).log 2>&1
endef

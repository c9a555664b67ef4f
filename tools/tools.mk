# TOOL COMMANDS
SYNTH_EXE ?= /usr/local/bin/gatesyn
PNR_EXE   ?= /usr/local/bin/laypnr
SIM_EXE   ?= /usr/local/bin/poppy
EQUIV_EXE ?= /usr/local/bin/eqcheck

# LAYOUT
# The kit's flow runs on the router, which reads OpenROAD's Tcl.
OPENROAD_EXE := $(PNR_EXE)

# The router's tree builder spends skew on data paths unless it is bounded.
# 20 ps keeps the registers on port paths well inside the 30 ps that sign-off
# allows around the mean clock arrival.
ROUTER_CTS_ARGS := -max_skew 20

# At the top the tree builder's timing-driven mode left the tiles' registers
# some 45 ps later than the top's, which the tiles' port hold cannot take, so the
# top's tree is balanced without regard to the data paths. Its leaves in the
# crowded bank regions reached 66 ps of slew at the typical corner, and 61 ps
# with a bound of 75 ps at the slow corner, so the bound is 60 ps, of which
# the builder aims at four fifths.
ROUTER_TOP_CTS_ARGS := $(ROUTER_CTS_ARGS) -no_timing -max_sink_slew 60

# Settings that only the router reads, given to every call of the kit's flow.
# ROUTER_HOOK is sourced by a level's floorplan script.
ROUTER_HOOK          := $(ROOT)/tools/router_settings.tcl
ROUTER_FLOW_SETTINGS := ROUTER_CTS_ARGS='$(ROUTER_CTS_ARGS)' ROUTER_TOP_CTS_ARGS='$(ROUTER_TOP_CTS_ARGS)' \
                        ROUTER_HOOK=$(ROUTER_HOOK)

# SYNTHESIS
SYNTH_SCRIPT := $(ROOT)/tools/synth.tcl
SYNTH_CMD     = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Prints the line of a synthesis log that gives cells, registers, area and
# the estimated slack.
SYNTH_SUMMARY = grep -h "FLOW-040"

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder of the level and reads synth/ below it.
# Arguments: level, top, clocks, macro views, further lines of the job.
define equiv_job
	@mkdir -p $(realpath $(BUILD))/$(1)/equiv
	@{ echo "input_paths:"; \
	  echo "  - ['synth/reference.v', 'synth/reference.v.boxes']"; \
	  echo "  - ['synth/$(2).v', 'synth/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(SS_LIBS) $(4)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "threads: $(FLOW_CORES)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(strip $(3)))]"; \
	  echo "hints: ['synth/stages']"; \
	  echo "report_json: 'equiv/report.json'"; \
	  echo "log_file: 'equiv/eqcheck.log'"; \
	  echo "budget_wall_s: 1800"; \
	  $(foreach line,$(5),echo "$(subst ~, ,$(line))";) \
	} > $(realpath $(BUILD))/$(1)/equiv/job.yaml
	cd $(realpath $(BUILD))/$(1) && $(EQUIV_EXE) --config equiv/job.yaml
endef
comma := ,

.PHONY: equiv-tile equiv-ring
equiv-tile: synth-tile
	$(call equiv_job,bf_tile,bf_tile,clk,,)

# The top has three clocks, so the rule on pulses is off and crossings are
# left to sign-off. The tiles are compared at their pins.
equiv-ring: synth-ring
	$(call equiv_job,bf_ring,bf_ring,clk_ring clk_reg clk_test,$(RING_MACROS)/bf_tile_slow.lib,control_rule:~off)

# EQUIVALENCE OF THE PLACED TILE
# The last netlist of CI's flow, with the chains stitched, against the RTL:
# scan_en is held at 0 and the scan outputs, which the RTL ties low, are
# taken off both sides.
TILE_PLACED_DB    ?= $(TILE_RESULTS)/3_place.odb
TILE_EQUIV_PLACED := $(realpath $(BUILD))/bf_tile/equiv_placed

.PHONY: equiv-tile-placed
equiv-tile-placed: place-tile
	@mkdir -p $(TILE_EQUIV_PLACED)/net $(TILE_EQUIV_PLACED)/ref
	EQUIV_DB=$(TILE_PLACED_DB) EQUIV_NETLIST=$(TILE_EQUIV_PLACED)/net/bf_tile.v \
	  $(PNR_EXE) -no_splash -exit $(FLOW_DIR)/scripts/equiv_netlist.tcl > $(TILE_EQUIV_PLACED)/netlist.log 2>&1
	$(SYNTH_EXE) ref --top bf_tile $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	  -o $(TILE_EQUIV_PLACED)/ref/reference.v $(TILE_RTL) > $(TILE_EQUIV_PLACED)/ref.log 2>&1
	@{ echo "input_paths:"; \
	  echo "  - ['ref/reference.v', 'ref/reference.v.boxes']"; \
	  echo "  - ['net/bf_tile.v', 'ref/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'bf_tile'"; \
	  echo "verilog_design2_top: 'bf_tile'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(SS_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['../synth/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "threads: $(FLOW_CORES)"; \
	  echo "budget_wall_s: 1200"; \
	} > $(TILE_EQUIV_PLACED)/job.yaml
	cd $(TILE_EQUIV_PLACED) && $(EQUIV_EXE) --config job.yaml

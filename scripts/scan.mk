# SCAN HAND-OFF AND SHIFT SIMULATION
# Both read the last stage of each level that exists, at the top the hold
# ECO's final layout where it exists. A stage can be named on the command
# line (TILE_SCAN_STAGE=5_route, say).
SCAN_STAGES     := 6_final 5_route 4_cts 3_place
last_stage       = $(firstword $(foreach stage,$(SCAN_STAGES),$(if $(wildcard $(1)/$(stage).odb),$(stage))) 3_place)
TILE_SCAN_STAGE ?= $(call last_stage,$(TILE_RESULTS))
RING_SCAN_STAGE ?= $(call last_stage,$(RING_RESULTS))
TILE_SCAN_DB     = $(TILE_RESULTS)/$(TILE_SCAN_STAGE).odb
RING_ECO_FINAL  := $(BUILD)/bf_ring/results/asap7/bf_ring/eco/6_final.odb
RING_SCAN_DB     = $(if $(and $(filter 6_final,$(RING_SCAN_STAGE)),$(wildcard $(RING_ECO_FINAL))),$(RING_ECO_FINAL),$(RING_RESULTS)/$(RING_SCAN_STAGE).odb)

HANDOFF   := $(BUILD)/handoff
SCAN_SIM  := $(BUILD)/scan_sim
SCAN_PNR   = $(PNR_EXE) -threads 1 -no_init -no_splash -exit
SCAN_SEED ?= 1

.PHONY: chains chains-tile chains-ring scan-sim scan-sim-tile scan-sim-ring scan-sim-cases

chains: chains-tile chains-ring
scan-sim: scan-sim-tile scan-sim-ring

# CHAIN DESCRIPTION AND PIN ORDER
# The shift modes of a level, as sign-off reads them (mode:file,file), give
# the ports that the tester holds through the shift.
shift_modes = $(shell python3 -c 'import tomllib, sys; print(*(m["name"] + ":" + ",".join(m["sdc"]) for m in tomllib.load(open(sys.argv[1], "rb"))["mode"] if m["name"].endswith("shift")))' signoff/$(1).toml)

# Arguments: level, database, output folder, further settings.
define chain_description
	@mkdir -p $(3)
	set -o pipefail; CHAIN_LEVEL=$(1) CHAIN_DB=$(2) CHAIN_OUT=$(3) CHAIN_SHIFT_MODES='$(call shift_modes,$(1))' $(4) \
	  $(SCAN_PNR) $(ROOT)/scripts/chain_description.tcl 2>&1 | tee $(3)/chain_description.log
endef

chains-tile:
	$(call chain_description,bf_tile,$(TILE_SCAN_DB),$(HANDOFF)/bf_tile)

# The controller's chain is traced through logic, which needs the cell
# functions.
chains-ring: chains-tile
	$(call chain_description,bf_ring,$(RING_SCAN_DB),$(HANDOFF)/bf_ring,\
	  CHAIN_TILE_DESCRIPTION=$(HANDOFF)/bf_tile/chains.txt CHAIN_LIBS='$(SS_LIBS)')

# NETLISTS
# Written from the database by the router, which alone reads it.
$(SCAN_SIM)/netlists/%.v:
	@mkdir -p $(dir $@)
	printf 'read_db %s\nwrite_verilog %s\n' $(NETLIST_DB) $@ > $(basename $@).tcl
	$(SCAN_PNR) $(basename $@).tcl > $(basename $@).log 2>&1 || { cat $(basename $@).log; exit 1; }

TILE_SCAN_NETLIST = $(SCAN_SIM)/netlists/bf_tile_$(TILE_SCAN_STAGE).v
RING_SCAN_NETLIST = $(SCAN_SIM)/netlists/bf_ring_$(RING_SCAN_STAGE).v

$(TILE_SCAN_NETLIST): NETLIST_DB = $(TILE_SCAN_DB)
$(TILE_SCAN_NETLIST): $(TILE_SCAN_DB)
$(RING_SCAN_NETLIST): NETLIST_DB = $(RING_SCAN_DB)
$(RING_SCAN_NETLIST): $(RING_SCAN_DB)

# CELL MODELS
# The kit's Verilog models name only RVT cells. Run-time copies give the
# same models the LVT and SLVT names that the netlists use.
KIT_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS    := $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v) $(KIT_MODEL_DIR)/empty.v
SCAN_MODELS   := $(foreach vt,R L SL,$(addprefix $(SCAN_SIM)/cells/$(vt)_,$(notdir $(KIT_MODELS))))

$(SCAN_SIM)/cells/%: $(KIT_MODELS)
	@mkdir -p $(dir $@)
	vt=$(firstword $(subst _, ,$*)); source=$(KIT_MODEL_DIR)/$(patsubst $(firstword $(subst _, ,$*))_%,%,$*); \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$source > $@

# SIMULATION
# The top's run also shifts the controller's chain TCC_SHIFTS times between
# segments of TCC_SEGMENT cycles, with the main chains loaded.
TCC_SHIFTS  ?= 16
TCC_SEGMENT ?= 24

# The top's run took 4 to 7 minutes with the controller shifts, against a
# limit of 10 for other simulations.
SCAN_TIMEOUT ?= 1200

# Arguments: level, netlists, log folder, level define, chain description
# (the level's hand-off description if empty), further plusargs.
define scan_simulation
	@mkdir -p $(3)
	printf '%s\n' $(4) > $(3)/level.svh
	{ echo $(3)/level.svh; echo $(ROOT)/scripts/scan_shift_tb.sv; printf -- '-v %s\n' $(SCAN_MODELS) $(2); } > $(3)/files.f
	SIM_EXE=$(SIM_EXE) SEED=$(SCAN_SEED) SIM_TIMEOUT=$(SCAN_TIMEOUT) $(ROOT)/tools/sim_four_state.sh $(3)/files.f scan_shift_tb $(3)/run.log \
	  +chains=$(or $(strip $(5)),$(HANDOFF)/$(1)/chains.txt) $(6)
	grep -E '^(pass|FAIL|ERROR) ' $(3)/run.log | grep -v '^pass' | head -20 || true
	grep -q '^SCAN SHIFT PASS' $(3)/run.log
endef

scan-sim-tile: chains-tile $(TILE_SCAN_NETLIST) $(SCAN_MODELS)
	$(call scan_simulation,bf_tile,$(TILE_SCAN_NETLIST),$(SCAN_SIM)/bf_tile,)

# The top runs on its own netlist with the tile's netlist for all eight stops.
scan-sim-ring: chains-ring $(TILE_SCAN_NETLIST) $(RING_SCAN_NETLIST) $(SCAN_MODELS)
	$(call scan_simulation,bf_ring,$(RING_SCAN_NETLIST) $(TILE_SCAN_NETLIST),$(SCAN_SIM)/bf_ring,'`define SCAN_RING',,\
	  +tcc_shifts=$(TCC_SHIFTS) +tcc_segment=$(TCC_SEGMENT))

# The same run on netlists and a chain description given by path, which
# are taken as they are: an ECO layout's, or a release build's. Both
# netlists come from the router's write_verilog.
TCC_RING_NETLIST ?= $(RING_SCAN_NETLIST)
TCC_TILE_NETLIST ?= $(TILE_SCAN_NETLIST)
TCC_CHAINS       ?= $(HANDOFF)/bf_ring/chains.txt
TCC_SCAN_OUT     ?= $(SCAN_SIM)/bf_ring_tcc

.PHONY: scan-sim-tcc
scan-sim-tcc: $(SCAN_MODELS)
	@for file in $(TCC_RING_NETLIST) $(TCC_TILE_NETLIST) $(TCC_CHAINS); do \
	  [ -f $$file ] || { echo "missing $$file"; exit 1; }; \
	done
	$(call scan_simulation,bf_ring,$(TCC_RING_NETLIST) $(TCC_TILE_NETLIST),$(TCC_SCAN_OUT),'`define SCAN_RING',\
	  $(TCC_CHAINS),+tcc_shifts=$(TCC_SHIFTS) +tcc_segment=$(TCC_SEGMENT))

# FAILING INPUTS
# A tile netlist with one chain link cut, and descriptions with a wrong
# length, a wrong phase and a missing chain must each fail.
scan-sim-cases: scan-sim-tile scan-sim-ring
	CASES_OUT=$(SCAN_SIM)/cases CASE_PNR='$(SCAN_PNR)' SIM_EXE=$(SIM_EXE) SEED=$(SCAN_SEED) \
	  TILE_SCAN_DB=$(TILE_SCAN_DB) TILE_NETLIST=$(TILE_SCAN_NETLIST) TILE_FILES=$(SCAN_SIM)/bf_tile/files.f \
	  TILE_CHAINS=$(HANDOFF)/bf_tile/chains.txt RING_FILES=$(SCAN_SIM)/bf_ring/files.f \
	  RING_CHAINS=$(HANDOFF)/bf_ring/chains.txt tests/cases/scan/run_cases.sh

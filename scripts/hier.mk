# FLAT TIMING AND IR DROP ACROSS THE TWO LEVELS
# Both read the sign-off runs of the tile and the top. A run folder can be
# named on the command line (TILE_SIGNOFF=build/signoff/bf_tile-func, say).
HIER         := $(BUILD)/hier
SIGNOFF_RUNS ?= $(BUILD)/signoff
RING_RUN     ?= bf_ring
TILE_SIGNOFF ?= $(SIGNOFF_RUNS)/bf_tile-func
RING_SIGNOFF ?= $(SIGNOFF_RUNS)/$(RING_RUN)-func
HIER_PNR      = $(PNR_EXE) -threads 1 -no_init -no_splash -exit

.PHONY: flat-timing flat-timing-placed ir-sum hier-cases

# LIBERTY BY CORNER
# The kit's clock gate loses its rising edge in the timer while SE or ENA is
# held at 1, which would leave every register behind a tile's gates untimed in
# shift. Run-time copies of the sequential libraries drop the condition on
# that arc.
FLAT_VTS     := R L SL
FLAT_CORNERS := SS FF
flat_libs     = $(foreach vt,$(FLAT_VTS),\
                  $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                  $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                  $(HIER)/liberty/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
FLAT_GATE_LIBS := $(foreach corner,$(FLAT_CORNERS),$(filter $(HIER)/liberty/%,$(call flat_libs,$(corner))))

$(HIER)/liberty/%.lib: $(KIT_LIBS)/%.lib
	@mkdir -p $(dir $@)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' $< > $@

# MODES
# The top's modes and SDC lists, as sign-off reads them.
FLAT_CONFIG := signoff/bf_ring.toml
FLAT_MODES   = $(shell python3 -c 'import tomllib, sys; print(*(mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' $(FLAT_CONFIG))
flat_sdc     = $(shell python3 -c 'import tomllib, sys; print(*next(mode["sdc"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"] if mode["name"] == sys.argv[2]))' $(FLAT_CONFIG) $(1))

# FLAT TIMING
# One session for each mode and corner, three at a time, and a table of all
# of them against the levels' own results. FLAT_PARASITICS=estimated times a
# placed layout with the placer's wire estimates and ideal clocks, and is
# never used at sign-off.
FLAT_OUT         ?= $(HIER)/flat_timing
FLAT_TOP_VIEWS   ?= $(RING_SIGNOFF)
FLAT_TILE_VIEWS  ?= $(TILE_SIGNOFF)
FLAT_PARASITICS  ?= extracted
FLAT_SESSIONS     = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode)-$(corner).status))

flat_session_mode   = $(firstword $(subst -, ,$(1)))
flat_session_corner = $(lastword $(subst -, ,$(1)))

$(FLAT_OUT)/%.status:
	@mkdir -p $(FLAT_OUT)
	FLAT_MODE=$(call flat_session_mode,$*) FLAT_CORNER=$(call flat_session_corner,$*) \
	  FLAT_SDC='$(call flat_sdc,$(call flat_session_mode,$*))' \
	  FLAT_LIBS='$(call flat_libs,$(call flat_session_corner,$*))' \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_VIEWS)/layout/final.v FLAT_TILE_NETLIST=$(FLAT_TILE_VIEWS)/layout/final.v \
	  FLAT_TOP_SPEF=$(FLAT_TOP_VIEWS)/parasitics/$(call flat_session_corner,$*).spef \
	  FLAT_TILE_SPEF=$(FLAT_TILE_VIEWS)/parasitics/$(call flat_session_corner,$*).spef \
	  FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_OUT=$(FLAT_OUT) \
	  $(HIER_PNR) $(ROOT)/scripts/flat_timing.tcl > $(FLAT_OUT)/$*.log 2>&1; echo $$? > $@
	@tail -1 $(FLAT_OUT)/$*.log

flat-timing: $(FLAT_GATE_LIBS)
	@rm -rf $(FLAT_OUT)
	@$(MAKE) --no-print-directory -j3 $(FLAT_SESSIONS)
	set -o pipefail; FLAT_MODE=compare FLAT_MODES='$(FLAT_MODES)' FLAT_CORNERS='$(FLAT_CORNERS)' \
	  FLAT_TILE_REPORT=$(TILE_SIGNOFF)/report.json FLAT_TOP_REPORT=$(RING_SIGNOFF)/report.json \
	  FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_OUT=$(FLAT_OUT) \
	  $(HIER_PNR) $(ROOT)/scripts/flat_timing.tcl 2>&1 | tee $(FLAT_OUT)/compare.log
	grep -q '^FLAT TIMING PASS' $(FLAT_OUT)/compare.log

# PLACED VIEWS
# Netlists and estimated parasitics of the placed layouts, laid out as a
# sign-off run lays out its own, so that the flat run can be tried before
# the levels are routed.
PLACED_VIEWS := $(HIER)/placed
PLACED_STAGE ?= 3_place
PLACED_PHYSICAL := TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R

# Arguments: level, database.
define placed_views
	@mkdir -p $(PLACED_VIEWS)/$(1)/layout $(PLACED_VIEWS)/$(1)/parasitics
	printf '%s\n' 'foreach lib {$(call flat_libs,SS)} { read_liberty $$lib }' 'read_db $(2)' \
	  'source $(FLOW_DIR)/scripts/parasitics.tcl' \
	  'estimate_parasitics -placement -spef_file $(PLACED_VIEWS)/$(1)/parasitics/SS.spef' \
	  'write_verilog -remove_cells {$(PLACED_PHYSICAL)} $(PLACED_VIEWS)/$(1)/layout/final.v' > $(PLACED_VIEWS)/$(1)/views.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) $(HIER_PNR) $(PLACED_VIEWS)/$(1)/views.tcl > $(PLACED_VIEWS)/$(1)/views.log 2>&1 \
	  || { tail -20 $(PLACED_VIEWS)/$(1)/views.log; exit 1; }
	ln -sf SS.spef $(PLACED_VIEWS)/$(1)/parasitics/FF.spef
endef

$(PLACED_VIEWS)/bf_tile/layout/final.v: $(TILE_RESULTS)/$(PLACED_STAGE).odb $(FLAT_GATE_LIBS)
	$(call placed_views,bf_tile,$<)

$(PLACED_VIEWS)/bf_ring/layout/final.v: $(RING_RESULTS)/$(PLACED_STAGE).odb $(FLAT_GATE_LIBS)
	$(call placed_views,bf_ring,$<)

flat-timing-placed: $(PLACED_VIEWS)/bf_tile/layout/final.v $(PLACED_VIEWS)/bf_ring/layout/final.v
	$(MAKE) --no-print-directory flat-timing FLAT_PARASITICS=estimated FLAT_OUT=$(HIER)/flat_timing_placed \
	  FLAT_TOP_VIEWS=$(PLACED_VIEWS)/bf_ring FLAT_TILE_VIEWS=$(PLACED_VIEWS)/bf_tile

# IR DROP OF BOTH LEVELS
# The power runs are at the kit's typical corner (0.7 V). The limit is 3% of
# the supply at 1.25 times each workload's power.
IR_WORKLOADS := func shift
IR_SUPPLY_V  := 0.7

ir-sum:
	@mkdir -p $(HIER)
	set -o pipefail; python3 scripts/ir_sum.py --tile $(SIGNOFF_RUNS)/bf_tile-{workload} \
	  --tile-def $(SIGNOFF_RUNS)/bf_tile-{workload}/layout/final.def \
	  --top $(SIGNOFF_RUNS)/$(RING_RUN)-{workload} --sources signoff/bf_ring.toml --tile-copies 8 --workloads $(IR_WORKLOADS) \
	  --supply $(IR_SUPPLY_V) --limit 3.0 --power-factor 1.25 2>&1 | tee $(HIER)/ir_sum.log

# FAILING INPUTS
# Hand-made results with negative slack, a missing SPEF, report or session,
# a drop over the sum and missing or mismatched voltage files must each fail,
# and the clean ones pass. The flat session reads the placed views.
hier-cases: $(PLACED_VIEWS)/bf_tile/layout/final.v $(PLACED_VIEWS)/bf_ring/layout/final.v
	CASES_OUT=$(HIER)/cases CASE_PNR='$(HIER_PNR)' CASE_LIBS='$(call flat_libs,SS)' \
	  CASE_SDC='$(call flat_sdc,func)' CASE_TOP_NETLIST=$(PLACED_VIEWS)/bf_ring/layout/final.v \
	  CASE_TILE_NETLIST=$(PLACED_VIEWS)/bf_tile/layout/final.v \
	  CASE_TOP_SPEF=$(PLACED_VIEWS)/bf_ring/parasitics/SS.spef tests/cases/hier/run_cases.sh

# CHECKS AGAINST EARLIER RELEASES

# CONTROLLER TEST
# The controller bench must fail on release 1.1's controller, whose phases
# resume when scan_tcc_en falls, and pass on this RTL.
CONTROLLER_BAD := tests/cases/controller/ring_tcc_1.1.sv

.PHONY: controller-test
controller-test:
	@rm -rf $(BUILD)/controller/rtl_1.1 && mkdir -p $(BUILD)/controller/rtl_1.1
	@cp rtl/*.sv $(BUILD)/controller/rtl_1.1/ && cp $(CONTROLLER_BAD) $(BUILD)/controller/rtl_1.1/ring_tcc.sv
	@if $(MAKE) --no-print-directory bench-tcc TCC_RTL=$(BUILD)/controller/rtl_1.1 TCC_BENCH_DIR=$(BUILD)/controller/tcc_1.1 \
	    > $(BUILD)/controller/tcc_1.1.log 2>&1; then \
	  echo "FAIL the controller bench passes on release 1.1's controller"; exit 1; fi
	@grep -q '^BENCH FAIL' $(BUILD)/controller/tcc_1.1/sim/tcc.log \
	  || { echo "FAIL the controller bench did not run on release 1.1's controller"; exit 1; }
	@echo "release 1.1's controller: $$(grep '^BENCH FAIL' $(BUILD)/controller/tcc_1.1/sim/tcc.log)"
	$(MAKE) --no-print-directory bench-tcc TCC_BENCH_DIR=$(BUILD)/controller/tcc
	@echo "this RTL: $$(tail -n 1 $(BUILD)/controller/tcc/sim/tcc.log)"

# PHASE ARRIVAL AGAINST RELEASE 1.1
# Each shift phase's arrival at every tile's clock pin and registers, read
# flat in shift mode at SS and FF from the sign-off runs of both levels,
# beside release 1.1's figures in tests/ref. The tile was rebuilt after
# release 1.1, so its register count and its own spread are reported and
# not compared, while the balance within each phase and the move bar hold.
PHASES         := $(BUILD)/phase_arrival
PHASE_REF       = $(foreach corner,$(FLAT_CORNERS),tests/ref/phase_arrival_1.1_$(corner).tsv)
PHASE_TOP_RUN  ?= $(SIGNOFF_RUNS)/bf_ring-func
PHASE_TILE_RUN ?= $(SIGNOFF_RUNS)/bf_tile-func

.PHONY: phase-arrival phase-arrival-cases
$(PHASES)/%.tsv: $(FLAT_GATE_LIBS) scripts/phase_arrival.tcl
	@mkdir -p $(PHASES)
	PHASE_CORNER=$* PHASE_OUT=$@ PHASE_LIBS='$(call flat_libs,$*)' PHASE_SDC='$(call flat_sdc,shift)' \
	  PHASE_TOP_NETLIST=$(PHASE_TOP_RUN)/layout/final.v PHASE_TOP_SPEF=$(PHASE_TOP_RUN)/parasitics/$*.spef \
	  PHASE_TILE_NETLIST=$(PHASE_TILE_RUN)/layout/final.v PHASE_TILE_SPEF=$(PHASE_TILE_RUN)/parasitics/$*.spef \
	  $(HIER_PNR) scripts/phase_arrival.tcl > $(PHASES)/$*.log 2>&1 || { tail -5 $(PHASES)/$*.log; exit 1; }

phase-arrival:
	rm -rf $(PHASES)
	$(MAKE) --no-print-directory -j2 $(foreach corner,$(FLAT_CORNERS),$(PHASES)/$(corner).tsv)
	set -o pipefail; python3 scripts/phase_arrival.py --new-tile --before $(PHASE_REF) \
	  --after $(foreach corner,$(FLAT_CORNERS),$(PHASES)/$(corner).tsv) | tee $(BUILD)/phase_arrival.log

# The comparison on bad rows, each of which must fail.
phase-arrival-cases:
	CASES_OUT=$(BUILD)/phase_arrival_cases tests/cases/phase_arrival/run_cases.sh

# FOOTPRINT AGAINST RELEASE 1.2
# The chip floorplan and the tile's abstract were made for release 1.2, so
# the tile's outline, pins and LEF, and the top's outline and ports, must
# stay exactly as they were. The references are the digests of release
# 1.2's layouts (tests/ref/README.rst). The top is read from the layout that
# sign-off reads.
FOOTPRINT          := $(BUILD)/footprint
FOOTPRINT_TILE_DEF ?= $(TILE_RESULTS)/6_final.def
FOOTPRINT_TILE_LEF ?= $(TILE_RESULTS)/bf_tile.lef
FOOTPRINT_RING_DEF ?= $(call toml_file,signoff/bf_ring.toml,def)

footprint_compare = python3 scripts/footprint.py compare --reference tests/ref/footprint_1.2_$(1).tsv \
                      --def $(2) $(if $(3),--lef $(3)) --out $(FOOTPRINT)/$(1).tsv > $(FOOTPRINT)/$(1).log 2>&1 \
                      || { status=1; head -n -1 $(FOOTPRINT)/$(1).log | sed -n '3,22p'; }; \
                    echo "$(1): $$(tail -n 1 $(FOOTPRINT)/$(1).log)";

.PHONY: footprint footprint-cases
footprint:
	@rm -rf $(FOOTPRINT) && mkdir -p $(FOOTPRINT)
	@status=0; \
	$(call footprint_compare,bf_tile,$(FOOTPRINT_TILE_DEF),$(FOOTPRINT_TILE_LEF)) \
	$(call footprint_compare,bf_ring,$(FOOTPRINT_RING_DEF),) \
	[ $$status -eq 0 ] || echo "every difference is listed in $(FOOTPRINT)/bf_tile.log and bf_ring.log"; \
	exit $$status

# Bad layouts and digests, each of which must fail.
footprint-cases:
	CASES_OUT=$(BUILD)/footprint_cases tests/cases/footprint/run_cases.sh

# HAND-OFF AGAINST RELEASE 1.2
# Each file of the last make handoff marked same, changed, new or dropped
# against release 1.2's manifest. Note that files whose contents hold their
# own date or path count as changed.
HANDOFF_REFERENCE := tests/ref/handoff_1.2.tsv

.PHONY: handoff-changes handoff-changes-cases
handoff-changes:
	python3 scripts/handoff_changes.py --reference $(HANDOFF_REFERENCE) --release "release 1.2" \
	  --manifest $(HANDOFF)/MANIFEST.tsv --out $(HANDOFF)/changes.tsv

# Bad and missing manifests, each of which must fail.
handoff-changes-cases:
	CASES_OUT=$(BUILD)/handoff_changes_cases tests/cases/handoff/run_cases.sh

# PICTURE OF THE CONTROLLER CORNER
# The top's controller and its spare group, 12 um square at the west end of
# the channel between the rows (doc/img/bf_ring_controller.png, scaled).
.PHONY: picture-controller
picture-controller:
	@mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(TECH_LEF_FILE) $(CELL_LEF_FILE) $(RING_MACROS)/bf_tile.lef' \
	  PICTURE_DEF=$(RING_DIR)/results/asap7/bf_ring/eco/6_final.def PICTURE_FILE=$(BUILD)/pictures/bf_ring_controller.png \
	  PICTURE_AREA='0 100 12 112' PICTURE_HIGHLIGHT='u_tcc.* spare_tcc_*' \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/scripts/picture_area.tcl > $(BUILD)/pictures/controller.log 2>&1

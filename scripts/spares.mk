# SPARE CELLS
# Each level's spares as the plan in its flow settings gives them, read
# from the level's last database (at the top the hold ECO's final layout
# where it exists). A stage can be named as for the scan hand-off.
SPARE_PNR = $(PNR_EXE) -threads 1 -no_init -no_splash -exit

.PHONY: spares spares-tile spares-ring spares-cases

spares: spares-tile spares-ring

# Arguments: database, spare groups, list, log.
define spare_check
	@mkdir -p $(dir $(3))
	set -o pipefail; SPARE_DB=$(1) SPARE_GROUPS=$(2) SPARE_LIST=$(3) FLOW_DIR=$(FLOW_DIR) \
	  $(SPARE_PNR) $(ROOT)/scripts/spare_list.tcl 2>&1 | tee $(4)
	grep -q '^SPARE CHECK PASS' $(4)
endef

spares-tile:
	$(call spare_check,$(TILE_SCAN_DB),$(FLOW_DIR)/bf_tile/spare_groups.tcl,$(HANDOFF)/bf_tile/spares.tsv,$(HANDOFF)/bf_tile/spares.log)

spares-ring:
	$(call spare_check,$(RING_SCAN_DB),$(FLOW_DIR)/bf_ring/spare_groups.tcl,$(HANDOFF)/bf_ring/spares.tsv,$(HANDOFF)/bf_ring/spares.log)

# FAILING INPUTS
# Each case breaks one spare in a copy of the tile's database, and the
# check must fail on it.
spares-cases:
	CASES_OUT=$(HANDOFF)/spare_cases CASE_PNR='$(SPARE_PNR)' CASE_DB=$(TILE_SCAN_DB) FLOW_DIR=$(FLOW_DIR) \
	  CASE_GROUPS=$(FLOW_DIR)/bf_tile/spare_groups.tcl tests/cases/spares/run_cases.sh

# FLOORPLAN AND TARGET CHECKS
# Each check reads a placed database of its level and the level's flow
# settings. A later database (the routed one) can be given on the command line.
TARGET_CHECKS    := $(BUILD)/target_checks
TILE_RESULTS     ?= $(BUILD)/bf_tile/results/asap7/bf_tile/base
RING_RESULTS     ?= $(BUILD)/bf_ring/results/asap7/bf_ring/base
TILE_CHECK_DB    ?= $(TILE_RESULTS)/3_place.odb
RING_CHECK_DB    ?= $(RING_RESULTS)/3_place.odb
TILE_CHECK_FLOW  ?= $(ROOT)/flow/bf_tile/config.mk
RING_CHECK_FLOW  ?= $(ROOT)/flow/bf_ring/config.mk
CHECK_PNR         = $(PNR_EXE) -threads 1 -no_init -no_splash -exit

# A DEF is read with the kit's LEFs, and the top's also with the tile's abstract.
TILE_CHECK_LEFS  ?= $(TECH_LEF_FILE) $(CELL_LEF_FILE)
RING_CHECK_LEFS  ?= $(TILE_CHECK_LEFS) $(TILE_RESULTS)/bf_tile.lef

.PHONY: check-targets check-floorplan check-floorplan-tile check-floorplan-ring \
        check-vt check-vt-tile check-vt-ring check-floorplan-cases

check-targets: check-floorplan check-vt
check-floorplan: check-floorplan-tile check-floorplan-ring
check-vt: check-vt-tile check-vt-ring

# Arguments: level, database, flow settings, LEFs, log.
define floorplan_check
	@mkdir -p $(dir $(5))
	set -o pipefail; FLOORPLAN_LEVEL=$(1) FLOORPLAN_DB=$(2) FLOORPLAN_CONFIG=$(3) FLOORPLAN_LEFS='$(4)' \
	  $(CHECK_PNR) $(ROOT)/scripts/floorplan_check.tcl 2>&1 | tee $(5)
	grep -q '^FLOORPLAN CHECK PASS' $(5)
endef

# Arguments: database, LEFs, log.
define vt_check
	@mkdir -p $(dir $(3))
	set -o pipefail; VT_DB=$(1) VT_LEFS='$(2)' $(CHECK_PNR) $(ROOT)/scripts/vt_share.tcl 2>&1 | tee $(3)
	grep -q '^VT CHECK PASS' $(3)
endef

check-floorplan-tile:
	$(call floorplan_check,tile,$(TILE_CHECK_DB),$(TILE_CHECK_FLOW),$(TILE_CHECK_LEFS),$(TARGET_CHECKS)/floorplan_tile.log)

check-floorplan-ring:
	$(call floorplan_check,ring,$(RING_CHECK_DB),$(RING_CHECK_FLOW),$(RING_CHECK_LEFS),$(TARGET_CHECKS)/floorplan_ring.log)

check-vt-tile:
	$(call vt_check,$(TILE_CHECK_DB),$(TILE_CHECK_LEFS),$(TARGET_CHECKS)/vt_tile.log)

check-vt-ring:
	$(call vt_check,$(RING_CHECK_DB),$(RING_CHECK_LEFS),$(TARGET_CHECKS)/vt_ring.log)

# FAILING INPUTS
# Each case breaks one rule in a copy of a placed database, and the check
# must fail on it with that rule.
check-floorplan-cases:
	@mkdir -p $(TARGET_CHECKS)/cases
	CHECK_PNR='$(CHECK_PNR)' TILE_CHECK_DB=$(TILE_CHECK_DB) TILE_CHECK_FLOW=$(TILE_CHECK_FLOW) \
	  FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  CASE_LEFS='$(TECH_LEF_FILE) $(CELL_LEF_FILE)' CASE_SLVT_LEF=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  CASES_OUT=$(TARGET_CHECKS)/cases tests/cases/floorplan/run_cases.sh

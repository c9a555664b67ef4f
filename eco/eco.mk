# RELEASE 1.2: THE CONTROLLER FIX AS AN ECO
# The frozen sources of release 1.1 stay as they are. The patches in eco/
# are applied to a copy of them, which is synthesized, and the changed cones
# are carried into the released top's routed database.
ECO_SRC      := $(BUILD)/eco/src
ECO_OLD_SRC  := $(BUILD)/eco/src_1.1
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_TREE     := rtl tb constraints scripts design.json
FIX_DIR      := $(BUILD)/bf_ring_fix
RING_FIX     := $(RING_DIR)/results/asap7/bf_ring/fix

# PATCHED COPIES
# src holds every patch, src_1.1 every patch but the RTL's, so that the new
# tests also run on the RTL of release 1.1. Both are made again when a patch
# or a frozen source changes.
define eco_copy
	rm -rf $(1) && mkdir -p $(1) && cp -r $(ECO_TREE) $(1)/
	for patch in $(2); do patch -s -p1 -d $(1) < $$patch || exit 1; done
endef

.PHONY: eco-src
eco-src:
	@mkdir -p $(BUILD)/eco
	@{ sha256sum $(ECO_PATCHES); find $(ECO_TREE) -type f | sort | xargs sha256sum; } > $(BUILD)/eco/stamp.new
	@if cmp -s $(BUILD)/eco/stamp.new $(BUILD)/eco/stamp; then rm $(BUILD)/eco/stamp.new; else \
	  rm -f $(BUILD)/eco/stamp; \
	  $(MAKE) --no-print-directory eco-copies && mv $(BUILD)/eco/stamp.new $(BUILD)/eco/stamp; \
	fi

.PHONY: eco-copies
eco-copies:
	$(call eco_copy,$(ECO_SRC),$(ECO_PATCHES))
	$(call eco_copy,$(ECO_OLD_SRC),$(filter-out eco/rtl.patch,$(ECO_PATCHES)))

# SYNTHESIS OF THE PATCHED RTL
FIX_RTL := $(addprefix $(ECO_SRC)/,$(RING_RTL))

$(FIX_DIR)/stamps/synth: FORCE eco-src
	$(call restart_on_change,$@,$(FIX_RTL) $(ECO_SRC)/constraints/bf_ring.sdc $(SYNTH_SCRIPT) $(RING_MACROS)/bf_tile_slow.lib,$(FIX_DIR)/synth/bf_ring.v,$(SS_LIBS))

$(FIX_DIR)/synth/bf_ring.v: $(FIX_DIR)/stamps/synth
	$(call synthesize_level,bf_ring_fix,bf_ring,$(ECO_SRC)/constraints/bf_ring.sdc,$(FIX_RTL),bf_tile,$(RING_MACROS)/bf_tile_slow.lib)

# CHANGED CONES
# Both synthesis netlists are flat, and the registers keep their names.
$(FIX_DIR)/cones.tcl: $(RING_DIR)/synth/bf_ring.v $(FIX_DIR)/synth/bf_ring.v flow/scripts/eco_cones.py
	python3 flow/scripts/eco_cones.py --old $(RING_DIR)/synth/bf_ring.v --new $(FIX_DIR)/synth/bf_ring.v \
	  --scope u_tcc. --prefix eco_tcc_ --lib $(SS_LIBS) --out $@

# ECO ON THE ROUTED TOP
# fix-ring-stage runs on whatever release database is there; fix-ring builds
# release 1.1 first.
.PHONY: fix-ring fix-ring-stage
fix-ring: eco-ring
	@$(MAKE) --no-print-directory $(FIX_DIR)/synth/bf_ring.v
	@$(MAKE) --no-print-directory fix-ring-stage

fix-ring-stage: $(FIX_DIR)/cones.tcl
	$(call restart_on_change,$(FIX_DIR)/stamps/fix,$(FLOW_DIR)/bf_ring/fix.tcl $(FIX_DIR)/cones.tcl $(RING_ECO)/6_final.def,$(RING_FIX)/6_1_fill.odb)
	@if [ ! -f $(RING_FIX)/6_1_fill.odb ]; then \
	  mkdir -p $(RING_FIX); \
	  $(call orfs_call,bf_ring,$(RING_RESULTS),$(RING_SDC),$(RING_DIR)/synth/bf_ring.v) run \
	    RUN_SCRIPT=$(FLOW_DIR)/bf_ring/fix.tcl RUN_LOG_NAME_STEM=fix FIX_INPUT=$(RING_ECO)/6_final.odb \
	    FIX_CONES=$(FIX_DIR)/cones.tcl FIX_OUTPUT=$(RING_FIX)/6_1_fill.odb > /dev/null || exit 1; \
	  grep -h '^FIX cells\|^FIX nets' $(RING_DIR)/logs/asap7/bf_ring/base/fix.log; \
	  cp $(RING_ECO)/6_1_fill.sdc $(RING_FIX)/6_1_fill.sdc; \
	fi
	@if [ ! -f $(RING_FIX)/6_final.gds ] || [ $(RING_FIX)/6_1_fill.odb -nt $(RING_FIX)/6_final.gds ]; then \
	  $(call orfs_call,bf_ring,$(RING_RESULTS),$(RING_SDC),$(RING_DIR)/synth/bf_ring.v) FLOW_VARIANT=fix do-6_report do-gds || exit 1; \
	fi
	$(call picture,$(RING_MACROS)/bf_tile.lef,$(RING_FIX)/6_final.def,$(RING_DIR)/bf_ring_fix.png)

# DESIGN FILE OF THE PATCHED COPY
# Sign-off reads paths from the project's root.
$(BUILD)/eco/design.json: design.json eco-src
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	fix = lambda p: "build/eco/src/" + p if p.split("/")[0] in ("rtl", "tb", "constraints") else p; \
	d["files"] = [fix(p) for p in d["files"]]; d["bench"]["files"] = [fix(p) for p in d["bench"]["files"]]; \
	d["flow"]["sdc"] = [fix(p) for p in d["flow"]["sdc"]]; json.dump(d, open(sys.argv[1], "w"), indent=2)' $@

# RELEASE 1.2: THE CONTROLLER FIX AS AN ECO
# The frozen sources of release 1.1 stay as they are. The patches in eco/
# are applied to a copy of them, which is synthesized, and the changed cones
# are carried into the released top's routed database.
ECO_SRC      := $(BUILD)/eco/src
ECO_OLD_SRC  := $(BUILD)/eco/src_1.1
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_TREE     := Makefile rtl tb constraints scripts tools flow model signoff design.json designs
FIX_DIR      := $(BUILD)/bf_ring_fix
RING_FIX     := $(RING_DIR)/results/asap7/bf_ring/fix

# PATCHED COPIES
# src holds every patch, src_1.1 only the bench's, so that the new tests
# also run on the RTL of release 1.1. Each copy's build is this build. Both are made again when a patch
# or a frozen source changes.
define eco_copy
	rm -rf $(1) && mkdir -p $(1) && cp -r $(ECO_TREE) $(1)/
	for patch in $(2); do patch -s -p1 -d $(1) < $$patch || exit 1; done
	ln -s $(realpath $(BUILD)) $(1)/build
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
	$(call eco_copy,$(ECO_OLD_SRC),$(filter eco/bench.patch,$(ECO_PATCHES)))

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

# OWN CHECKS OF RELEASE 1.2
# Run in the patched copy, on the ECO's layout and sign-off runs, with their
# results beside release 1.1's. The copy's top configuration names the ECO's
# netlist and layout, and its checks read the top's runs as bf_ring_fix.
ECO_MAKE  = $(MAKE) --no-print-directory -C $(ECO_SRC) HANDOFF=$(BUILD)/eco/handoff SCAN_SIM=$(BUILD)/eco/scan_sim \
            HIER=$(BUILD)/eco/hier TARGET_CHECKS=$(BUILD)/eco/target_checks TOP_CHECKS=$(BUILD)/eco/rtl_top \
            RING_RUN=bf_ring_fix RING_ECO_FINAL=$(RING_FIX)/6_final.odb

.PHONY: eco-check-targets eco-chains eco-scan-sim eco-flat-timing eco-ir-sum eco-reset-sim eco-handoff
eco-check-targets: eco-src
	$(ECO_MAKE) check-targets RING_CHECK_DB=$(RING_FIX)/6_final.odb

eco-chains: eco-src
	$(ECO_MAKE) chains TILE_SCAN_STAGE=6_final RING_SCAN_STAGE=6_final

eco-scan-sim: eco-src
	$(ECO_MAKE) scan-sim TILE_SCAN_STAGE=6_final RING_SCAN_STAGE=6_final

eco-flat-timing: eco-src
	$(ECO_MAKE) flat-timing

eco-ir-sum: eco-src
	$(ECO_MAKE) ir-sum

eco-reset-sim: eco-src
	$(ECO_MAKE) reset-sim

# SHIFT PHASE ARRIVAL BEFORE AND AFTER
# The phases' arrival at each tile's clock pin and registers, in shift mode
# at SS and FF, on release 1.1's top and on the fixed top, each read flat
# with the tile. Release 1.1's top views come from a run of the sign-off
# command limited to parasitics and slack, in a folder of its own, which
# also shows its slack items as they stand; the fixed top's come from its
# whole run.
ECO_PHASES     := $(BUILD)/eco/phase_arrival
ECO_OLD_VIEWS  := $(BUILD)/eco/bf_ring-1.1-timing
ECO_NEW_VIEWS  ?= $(SIGNOFF_RUNS)/bf_ring_fix-func
ECO_TILE_VIEWS ?= $(SIGNOFF_RUNS)/bf_tile-func
SIGNOFF_JOBS   ?= 8

.PHONY: eco-phase-arrival eco-phase-arrival-cases
$(ECO_OLD_VIEWS)/report.json:
	-signoff run signoff/bf_ring.toml --only parasitics,slack --out $(ECO_OLD_VIEWS) -j $(SIGNOFF_JOBS) \
	  > $(BUILD)/eco/bf_ring-1.1-timing.log 2>&1
	@tail -n 3 $(BUILD)/eco/bf_ring-1.1-timing.log
	@test -f $(ECO_OLD_VIEWS)/parasitics/FF.spef

$(ECO_PHASES)/%.tsv: $(FLAT_GATE_LIBS) scripts/phase_arrival.tcl
	@mkdir -p $(ECO_PHASES)
	PHASE_CORNER=$(lastword $(subst -, ,$*)) PHASE_OUT=$@ \
	  PHASE_LIBS='$(call flat_libs,$(lastword $(subst -, ,$*)))' \
	  PHASE_SDC='$(if $(filter old-%,$*),$(call flat_sdc,shift),$(ECO_SRC)/constraints/bf_ring_shift.sdc)' \
	  PHASE_TOP_NETLIST=$(if $(filter old-%,$*),$(ECO_OLD_VIEWS),$(ECO_NEW_VIEWS))/layout/final.v \
	  PHASE_TOP_SPEF=$(if $(filter old-%,$*),$(ECO_OLD_VIEWS),$(ECO_NEW_VIEWS))/parasitics/$(lastword $(subst -, ,$*)).spef \
	  PHASE_TILE_NETLIST=$(ECO_TILE_VIEWS)/layout/final.v \
	  PHASE_TILE_SPEF=$(ECO_TILE_VIEWS)/parasitics/$(lastword $(subst -, ,$*)).spef \
	  $(HIER_PNR) scripts/phase_arrival.tcl > $(ECO_PHASES)/$*.log 2>&1 || { tail -5 $(ECO_PHASES)/$*.log; exit 1; }

eco-phase-arrival: eco-src $(ECO_OLD_VIEWS)/report.json
	rm -rf $(ECO_PHASES)
	$(MAKE) --no-print-directory -j4 $(foreach corner,$(FLAT_CORNERS),$(ECO_PHASES)/old-$(corner).tsv $(ECO_PHASES)/new-$(corner).tsv)
	set -o pipefail; python3 scripts/phase_arrival.py --before $(foreach corner,$(FLAT_CORNERS),$(ECO_PHASES)/old-$(corner).tsv) \
	  --after $(foreach corner,$(FLAT_CORNERS),$(ECO_PHASES)/new-$(corner).tsv) | tee $(BUILD)/eco/phase_arrival.log

# The comparison on bad rows, each of which must fail.
eco-phase-arrival-cases:
	CASES_OUT=$(BUILD)/eco/phase_arrival_cases tests/cases/phase_arrival/run_cases.sh


# RELEASE 1.1 UNCHANGED
# The tile's layout and views and the top's start database, as release 1.1
# built them. Their GDS files hold the time of the merge, so the DEF stands
# for each layout. make eco-hashes wrote release-1.1.sha256 from the build of
# release 1.1, and make eco-unchanged holds every rebuild to it.
ECO_FROZEN := build/bf_tile/results/asap7/bf_tile/base/6_final.def build/bf_tile/results/asap7/bf_tile/base/6_final.v \
              build/bf_tile/results/asap7/bf_tile/base/bf_tile.lef \
              $(foreach view,slow typical fast,build/bf_tile/results/asap7/bf_tile/base/bf_tile_$(view).lib) \
              build/bf_ring/results/asap7/bf_ring/eco/6_final.def

.PHONY: eco-hashes eco-unchanged
eco-hashes:
	sha256sum $(ECO_FROZEN) > eco/release-1.1.sha256

eco-unchanged:
	sha256sum -c eco/release-1.1.sha256

# HAND-OFF OF RELEASE 1.2
# The same views as release 1.1's, from the fix's layout and sign-off runs.
# The tile is release 1.1's, and its runs, whose benches hold the top's RTL,
# are judged against the sources of release 1.1.
# handoff-1.1.tsv is the manifest of release 1.1's hand-off (make handoff at
# its release commit), and handoff_changes.tsv lists each file as changed,
# same or new against it.
ECO_GIT = GIT_DIR=$(shell git -C $(ROOT) rev-parse --absolute-git-dir) GIT_WORK_TREE=$(ROOT)

eco-handoff: eco-src
	$(ECO_GIT) $(ECO_MAKE) handoff HANDOFF_LEVEL_ROOTS='--level-root bf_tile=$(ROOT)'
	python3 -c 'import sys; \
	read = lambda path: {f[0]: f[1] for f in (l.rstrip("\n").split("\t") for l in open(path)) if len(f) == 4 and f[0] != "path"}; \
	old, new = read(sys.argv[1]), read(sys.argv[2]); \
	rows = [(p, "new" if p not in old else "same" if old[p] == new[p] else "changed") for p in sorted(new)]; \
	rows += [(p, "dropped") for p in sorted(old) if p not in new]; \
	open(sys.argv[3], "w").write("path\tagainst release 1.1\n" + "".join(f"{p}\t{s}\n" for p, s in rows)); \
	print(*(f"{s}: {sum(1 for r in rows if r[1] == s)}" for s in ("same", "changed", "new", "dropped")))' \
	  eco/handoff-1.1.tsv $(BUILD)/eco/handoff/MANIFEST.tsv $(BUILD)/eco/handoff_changes.tsv

# CONTROLLER TEST
# The controller bench must fail on release 1.1's RTL and pass on release
# 1.2's.
.PHONY: eco-controller-test
eco-controller-test: eco-src
	@if $(MAKE) --no-print-directory -C $(ECO_OLD_SRC) bench-tcc TCC_BENCH_DIR=$(BUILD)/eco/tcc_1.1 > $(BUILD)/eco/tcc_1.1.log 2>&1; then \
	  echo "FAIL the controller bench passes on release 1.1's RTL"; exit 1; fi
	@grep -q '^BENCH FAIL' $(BUILD)/eco/tcc_1.1/sim/tcc.log || { echo "FAIL the controller bench did not run on release 1.1's RTL"; exit 1; }
	@echo "release 1.1: $$(grep '^BENCH FAIL' $(BUILD)/eco/tcc_1.1/sim/tcc.log)"
	$(MAKE) --no-print-directory -C $(ECO_SRC) bench-tcc TCC_BENCH_DIR=$(BUILD)/eco/tcc
	@echo "release 1.2: $$(tail -n 1 $(BUILD)/eco/tcc/sim/tcc.log)"

.PHONY: eco-design
eco-design: $(BUILD)/eco/design.json

# PICTURE OF THE CHANGE
# The controller's corner of the fixed top, 12 um square, with the ECO's
# cells highlighted (doc/img/bf_ring_fix_controller.png).
.PHONY: eco-picture
eco-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(TECH_LEF_FILE) $(CELL_LEF_FILE) $(RING_MACROS)/bf_tile.lef' \
	  PICTURE_DEF=$(RING_FIX)/6_final.def PICTURE_FILE=$(BUILD)/eco/bf_ring_fix_controller.png \
	  PICTURE_AREA='0 100 12 112' PICTURE_HIGHLIGHT='eco_tcc_* u_tcc.phase_en*' \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/scripts/picture_area.tcl > $(BUILD)/eco/picture.log 2>&1

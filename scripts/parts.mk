# CELLS OF THE TOP BY PART
# Reads the top's final layout, by default the hold ECO's, and the routed
# layout before the ECO, whose names tell the ECO's buffers from the flow's.
# A DEF from a sign-off run can be given with that run's report, whose
# placed_cells the parts must add up to:
#   make cell-parts PARTS_DB=build/signoff/bf_ring-func/layout/final.def \
#     PARTS_BEFORE_DB= PARTS_REPORT=build/signoff/bf_ring-func/report.json
PARTS_OUT       ?= $(BUILD)/cell_parts
PARTS_RESULTS   := $(BUILD)/bf_ring/results/asap7/bf_ring
PARTS_DB        ?= $(PARTS_RESULTS)/eco/6_final.odb
PARTS_BEFORE_DB ?= $(PARTS_RESULTS)/base/6_final.odb
PARTS_REPORT    ?=
PARTS_LEFS      ?= $(TECH_LEF_FILE) $(CELL_LEF_FILE) $(BUILD)/bf_ring/macros/bf_tile.lef
PARTS_PNR        = $(PNR_EXE) -threads 1 -no_init -no_splash -exit

.PHONY: cell-parts

cell-parts:
	@mkdir -p $(PARTS_OUT)
	@rm -f $(PARTS_OUT)/before.txt
	$(if $(PARTS_BEFORE_DB),PARTS_DB=$(PARTS_BEFORE_DB) PARTS_LEFS='$(PARTS_LEFS)' PARTS_NAMES=$(PARTS_OUT)/before.txt \
	  $(PARTS_PNR) $(ROOT)/scripts/cell_parts.tcl > $(PARTS_OUT)/before.log 2>&1 || { tail -5 $(PARTS_OUT)/before.log; exit 1; })
	set -o pipefail; PARTS_DB=$(PARTS_DB) PARTS_LEFS='$(PARTS_LEFS)' PARTS_REPORT=$(PARTS_REPORT) \
	  PARTS_BEFORE=$(if $(PARTS_BEFORE_DB),$(PARTS_OUT)/before.txt) \
	  $(PARTS_PNR) $(ROOT)/scripts/cell_parts.tcl 2>&1 | tee $(PARTS_OUT)/cell_parts.log
	grep -q '^CELL PARTS PASS' $(PARTS_OUT)/cell_parts.log

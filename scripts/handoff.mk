# HAND-OFF VIEWS
# Both levels' layouts, netlists, parasitics, constraints, abstracts, timing
# models, reports, pin orders and chain descriptions, collected into
# build/handoff with a manifest. They are read from the final databases and
# the functional and shift sign-off runs, which must have judged the files
# as they are now and not failed. HANDOFF_WAIVE=1 lets a changed input or a
# failed run through and writes it into the manifest.
HANDOFF             := $(BUILD)/handoff
HANDOFF_RUNS        ?= $(BUILD)/signoff
HANDOFF_LOGS         = $(HANDOFF)/logs
HANDOFF_WAIVE       ?=
HANDOFF_PNR          = $(PNR_EXE) -threads 1 -no_init -no_splash -exit

toml_file     = $(shell python3 -c 'import tomllib, sys; print(tomllib.load(open(sys.argv[1], "rb"))["files"][sys.argv[2]])' $(1) $(2))
toml_mode_sdc = $(shell python3 -c 'import tomllib, sys; print(*next(mode["sdc"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"] if mode["name"] == sys.argv[2]))' $(1) $(2))

HANDOFF_TILE_DB  = $(basename $(call toml_file,signoff/bf_tile.toml,def)).odb
HANDOFF_RING_DB  = $(basename $(call toml_file,signoff/bf_ring.toml,def)).odb
HANDOFF_RING_SDC = $(call toml_mode_sdc,signoff/bf_ring.toml,func)

# The top's timing models, by view and the sign-off corner whose
# parasitics they take.
HANDOFF_VIEWS   := slow:SS typical:TT fast:FF
handoff_corner   = $(patsubst $(1):%,%,$(filter $(1):%,$(HANDOFF_VIEWS)))
handoff_libs     = $(foreach vt,$(FLOW_VTS),\
                     $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                     $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                     $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                     $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                     $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

HANDOFF_ARGS = --out $(HANDOFF) --runs $(HANDOFF_RUNS) --run-name bf_ring=$(RING_RUN) $(HANDOFF_LEVEL_ROOTS) --workloads $(IR_WORKLOADS) \
               --flat-timing $(FLAT_OUT)/compare.log --ir-sum $(HIER)/ir_sum.log \
               --view-corners $(HANDOFF_VIEWS) --database bf_tile $(HANDOFF_TILE_DB) --database bf_ring $(HANDOFF_RING_DB) \
               $(if $(filter 1,$(HANDOFF_WAIVE)),--waive)

HANDOFF_TIMING := $(foreach view,$(HANDOFF_VIEWS),handoff-timing-$(firstword $(subst :, ,$(view))))

# The timing sessions are made by a pattern rule, which make never applies
# to a phony target, so they are left off the phony list.
.PHONY: handoff handoff-views handoff-gds handoff-abstract handoff-read

# The inputs are checked before the last hand-off is cleared, and the
# chains are traced on the final databases alone. The spare lists are
# written into the hand-off after it is cleared, so that every list is
# read from the databases being handed off.
handoff:
	python3 scripts/handoff_collect.py check $(HANDOFF_ARGS)
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF_LOGS)
	$(MAKE) --no-print-directory chains TILE_SCAN_STAGE=6_final RING_SCAN_STAGE=6_final > $(HANDOFF_LOGS)/chains.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/chains.log; exit 1; }
	$(MAKE) --no-print-directory spares > $(HANDOFF_LOGS)/spares.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/spares.log; exit 1; }
	$(MAKE) --no-print-directory -j3 handoff-views
	$(MAKE) --no-print-directory handoff-read
	python3 scripts/handoff_collect.py collect $(HANDOFF_ARGS)

handoff-views: handoff-gds handoff-abstract $(HANDOFF_TIMING)

# The top's GDS must hold the tile's own layout under every stop.
handoff-gds:
	@mkdir -p $(HANDOFF_LOGS)
	klayout -b -r scripts/handoff_gds.py -rd top_gds=$(call toml_file,signoff/bf_ring.toml,gds) \
	  -rd macro_gds=$(call toml_file,signoff/bf_tile.toml,gds) -rd name=bf_tile > $(HANDOFF_LOGS)/gds.log 2>&1 \
	  || { cat $(HANDOFF_LOGS)/gds.log; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/gds.log

handoff-abstract:
	@mkdir -p $(HANDOFF_LOGS)
	VIEW_KIND=abstract VIEW_DB=$(HANDOFF_RING_DB) VIEW_OUT=$(HANDOFF)/bf_ring VIEW_MACRO=bf_tile VIEW_SUPPLY_LAYER=M9 \
	  $(HANDOFF_PNR) scripts/handoff_views.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/abstract.log; exit 1; }
	@grep '^Abstract' $(HANDOFF_LOGS)/abstract.log

# One session for each corner, on the functional sign-off run's layout.
handoff-timing-%:
	@mkdir -p $(HANDOFF_LOGS)
	VIEW_KIND=timing VIEW_CORNER=$* VIEW_OUT=$(HANDOFF)/bf_ring VIEW_WORK=$(HANDOFF_LOGS) \
	  VIEW_DB=$(HANDOFF_RUNS)/$(RING_RUN)-func/layout/final.def \
	  VIEW_LEFS='$(TECH_LEF_FILE) $(CELL_LEF_FILE) $(TILE_RESULTS)/bf_tile.lef' \
	  VIEW_LIBS='$(call handoff_libs,$(call handoff_corner,$*)) $(TILE_RESULTS)/bf_tile_$*.lib' \
	  VIEW_SPEF=$(HANDOFF_RUNS)/$(RING_RUN)-func/parasitics/$(call handoff_corner,$*).spef \
	  VIEW_SDC='$(HANDOFF_RING_SDC)' VIEW_SDC_HELPERS=$(SIGNOFF_SDC_DIR)/sdc.tcl \
	  $(HANDOFF_PNR) scripts/handoff_views.tcl > $(HANDOFF_LOGS)/timing_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/timing_$*.log; exit 1; }
	@grep '^Timing model' $(HANDOFF_LOGS)/timing_$*.log

# READ BACK
# The top's abstract and each timing model are read back in a session of
# their own, as a chip would read them, with a one-instance chip netlist.
# Every signal pin must have a port in each model, and the corners must
# order the clock-to-output range from fast to slow.
HANDOFF_CLOCKS = $(shell python3 -c 'import json; print(*(str(c[key]) for c in json.load(open("design.json"))["clocks"] for key in ("port", "period_ns")))')
HANDOFF_READ  := $(foreach view,$(HANDOFF_VIEWS),handoff-read-$(firstword $(subst :, ,$(view))))

handoff-read: $(HANDOFF_READ)
	@awk '/^Read / { sub(":", "", $$2); early[$$2] = $$15; late[$$2] = $$17 } \
	  END { if (!("fast" in early) || !("typical" in early) || !("slow" in early)) { print "Read back: a corner is missing"; exit 1 } \
	        if (!(early["fast"] < early["typical"] && early["typical"] < early["slow"] && late["fast"] < late["typical"] && late["typical"] < late["slow"])) \
	          { print "Read back: the corners do not order clock to output from fast to slow"; exit 1 } \
	        print "Read back: fast, typical and slow ordered" }' $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_LOGS)/read_$(firstword $(subst :, ,$(view))).log)

handoff-read-%:
	@mkdir -p $(HANDOFF_LOGS)
	READ_TOP=bf_ring READ_CORNER=$* READ_WORK=$(HANDOFF_LOGS) READ_CLOCKS='$(HANDOFF_CLOCKS)' \
	  READ_LEFS='$(TECH_LEF_FILE) $(CELL_LEF_FILE) $(HANDOFF)/bf_ring/bf_ring.lef' \
	  READ_LIBS='$(call handoff_libs,$(call handoff_corner,$*)) $(HANDOFF)/bf_ring/bf_ring_$*.lib' \
	  $(HANDOFF_PNR) scripts/handoff_read.tcl > $(HANDOFF_LOGS)/read_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/read_$*.log; exit 1; }
	@grep '^Read ' $(HANDOFF_LOGS)/read_$*.log

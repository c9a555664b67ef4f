# MODELS
MODEL_DIR   := $(ROOT)/model
MODEL_BUILD := $(BUILD)/model
RUMUR       ?= rumur
MODEL_CXX   ?= g++
MODEL_CC    ?= cc

.PHONY: model refmodel

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/ring_model: $(MODEL_DIR)/ring_model.cpp | $(MODEL_BUILD)
	$(MODEL_CXX) -O2 -std=c++17 -Wall -o $@ $<

refmodel: $(MODEL_BUILD)/ring_model
	$(MODEL_BUILD)/ring_model all | tee $(MODEL_BUILD)/refmodel.log

# Each Murphi run is named for the constants it changes.  A run marked fail
# must find its error, so a model that has lost its check also stops make.
MURPHI_THREADS ?= 2

ordering_SED          :=
ordering_EXPECT       := pass
c4_fixed_SED          := s/^  RELEASE_PASSED: .*;/  RELEASE_PASSED: false;/;s/^  IDLE_REDIRECT: .*;/  IDLE_REDIRECT: false;/
c4_fixed_EXPECT       := pass
spec_written_SED      := s/^  RELEASE_PASSED: .*;/  RELEASE_PASSED: false;/
spec_written_EXPECT   := fail
c4_old_way_SED        := $(c4_fixed_SED);s/^  SWITCH_OLD_WAY: .*;/  SWITCH_OLD_WAY: true;/
c4_old_way_EXPECT     := fail
c4_early_SED          := $(c4_fixed_SED);s/^  STAGE_EARLY: .*;/  STAGE_EARLY: true;/
c4_early_EXPECT       := fail
eject_pipeline_SED    :=
eject_pipeline_EXPECT := pass
no_bypass_SED         := s/^  NO_BYPASS: .*;/  NO_BYPASS: true;/
no_bypass_EXPECT      := fail

ORDERING_RUNS := ordering c4_fixed spec_written c4_old_way c4_early
PIPELINE_RUNS := eject_pipeline no_bypass

$(addprefix $(MODEL_BUILD)/,$(addsuffix .m,$(ORDERING_RUNS))): $(MODEL_BUILD)/%.m: $(MODEL_DIR)/ordering.m | $(MODEL_BUILD)
	sed -e '$($*_SED)' $< > $@

$(addprefix $(MODEL_BUILD)/,$(addsuffix .m,$(PIPELINE_RUNS))): $(MODEL_BUILD)/%.m: $(MODEL_DIR)/eject_pipeline.m | $(MODEL_BUILD)
	sed -e '$($*_SED)' $< > $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MURPHI_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.result: $(MODEL_BUILD)/%.verifier
	@status=0; timeout 300 $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: timed out"; exit 1; fi; \
	grep -q "No error found" $(MODEL_BUILD)/$*.log && got=pass || got=fail; \
	grep -q "error(s) found" $(MODEL_BUILD)/$*.log || grep -q "No error found" $(MODEL_BUILD)/$*.log || got=broken; \
	echo "$*: $$got, expected $($*_EXPECT), $$(grep -E '^\s+[0-9]+ states,' $(MODEL_BUILD)/$*.log | tr -s ' \t' ' ')"; \
	grep -E 'failed|violated' $(MODEL_BUILD)/$*.log | head -n 2; \
	[ "$$got" = "$($*_EXPECT)" ] && touch $@

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .result,$(ORDERING_RUNS) $(PIPELINE_RUNS)))

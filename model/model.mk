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

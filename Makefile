# Bellflower-RS build
#
# build/ is a link to a cache folder outside the checkout (see README).

SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := $(ROOT)/build

.PHONY: all help ci signoff
all: help

# The test command of the README: every CI step on this checkout.
ci:
	.ci/steps

# Every level from a clean checkout to GDS, the sign-off command and the
# project's own scripts. It runs outside CI.
signoff:
	scripts/signoff_all.sh

help:
	@echo "make model | bench | synth | place | signoff | ci-checks | handoff"

include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include $(wildcard scripts/*.mk)

# CI VIEWS OF THE TOP
# CI times the top's constraints on a netlist synthesized with the tile as a
# black box without views, so that it needs no routed tile.

.PHONY: ci-synth-ring
ci-synth-ring:
	$(call synthesize_level,bf_ring_ci,bf_ring,$(RING_SDC),$(RING_RTL),bf_tile,)

# HAND-OFF VIEWS
# Collected from the layout flow and the functional sign-off run of each
# level into build/handoff/LEVEL, with the chain description and pin order.
# The top's layout is the hold ECO's.
HANDOFF := $(BUILD)/handoff

.PHONY: handoff
handoff: chains
	@for level in bf_tile bf_ring; do \
	  results=$(BUILD)/$$level/results/asap7/$$level/$$([ $$level = bf_ring ] && echo eco || echo base); \
	  signoff_out=$(BUILD)/signoff/$$level-func; \
	  out=$(HANDOFF)/$$level; \
	  mkdir -p $$out/sdc $$out/spef; \
	  cp $$results/6_final.gds $$out/$$level.gds || exit 1; \
	  cp $$signoff_out/layout/final.v $$out/$$level.v || exit 1; \
	  cp $$signoff_out/parasitics/*.spef $$out/spef/ || exit 1; \
	  cp constraints/$$level*.sdc constraints/$$level*.tcl $$out/sdc/ 2>/dev/null; \
	done
	cp $(BUILD)/bf_tile/results/asap7/bf_tile/base/bf_tile.lef $(BUILD)/bf_tile/results/asap7/bf_tile/base/bf_tile_*.lib \
	  $(BUILD)/bf_tile/results/asap7/bf_tile/base/bf_tile_*.latency $(HANDOFF)/bf_tile/
	@ls -R $(HANDOFF)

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
# project's own scripts. It runs outside CI. Earlier releases build from
# their own commits (see README).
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

# Bellflower-RS build
#
# build/ is a link to a cache folder outside the checkout (see README).

SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := $(ROOT)/build

.PHONY: all help ci signoff signoff-1.1
all: help

# The test command of the README: every CI step on this checkout.
ci:
	.ci/steps

# Every level from a clean checkout to GDS, the sign-off command and the
# project's own scripts. It runs outside CI. make signoff builds release 1.2,
# which is release 1.1 with the controller fix of eco/; make signoff-1.1
# builds and signs off release 1.1 alone.
signoff:
	eco/signoff_release.sh

signoff-1.1:
	scripts/signoff_all.sh

help:
	@echo "make model | bench | synth | place | signoff | ci-checks | handoff"

include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include $(wildcard scripts/*.mk)
-include eco/eco.mk

# CI VIEWS OF THE TOP
# CI times the top's constraints on a netlist synthesized with the tile as a
# black box without views, so that it needs no routed tile.

.PHONY: ci-synth-ring
ci-synth-ring:
	$(call synthesize_level,bf_ring_ci,bf_ring,$(RING_SDC),$(RING_RTL),bf_tile,)

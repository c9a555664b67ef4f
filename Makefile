# Bellflower-RS build
#
# build/ is a link to a cache folder outside the checkout (see README).

SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := $(ROOT)/build

.PHONY: all help
all: help

help:
	@echo "make model | bench | synth | place | signoff | ci-checks | handoff"

include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include $(wildcard scripts/*.mk)

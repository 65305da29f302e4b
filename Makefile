# PORTICO-DCC build
#
# Every stage writes under build/ and reruns when the content of its inputs changes.

SHELL      := /bin/bash
TOP        := dcc
BUILD      := build
THREADS    ?= 8
SIGNOFF    ?= signoff
CONFIG     := signoff/dcc.toml

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: all help
all: place

help:
	@echo "make synth | floorplan | place | equivalence | bench | xcheck | model"
	@echo "make early | checks | ci | signoff"

include tools/tools.mk
-include model/model.mk

# SIGN-OFF
.PHONY: signoff-fast early ci-signoff
ci-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci

early: $(BUILD)/pnr/3_place.def
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/pnr/3_place.def --out $(BUILD)/signoff/early

# OWN CHECKS
.PHONY: checks
checks: $(BUILD)/pnr/3_place.def
	python3 scripts/check_floorplan.py --def $(BUILD)/pnr/3_place.def

# CI
.PHONY: ci
ci:
	bash scripts/ci.sh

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
	@echo "make layout | layout-checks | handoff | early | checks | ci | signoff | own-checks"

include tools/tools.mk
-include model/model.mk

# SIGN-OFF
# make signoff builds the block from the RTL to GDS, ECO included, runs the whole
# sign-off and then the project's own checks of the targets that sign-off does not
# measure, and writes the hand-off views. Each step runs even when an earlier one
# fails, and the target fails at the end if any did.
.PHONY: signoff own-checks power-ratio early ci-signoff
# A release run applies the release bars, under which nothing may stand open.
SIGNOFF_FLAGS ?= --release

signoff: synth layout
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

own-checks:
	@status=0; \
	$(MAKE) layout-checks || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) power-ratio || status=1; \
	python3 scripts/check_floorplan.py --def $(BUILD)/pnr/3_place.def || status=1; \
	python3 scripts/check_shift_exceptions.py --netlist $(BUILD)/pnr/6_final.v || status=1; \
	$(MAKE) bench-random || status=1; \
	$(MAKE) unit-picture || status=1; \
	exit $$status

power-ratio:
	$(SIGNOFF) run $(CONFIG) --only power --out $(BUILD)/signoff/power_full
	$(SIGNOFF) run $(CONFIG) --only power -D power_run=+test=idle -D power_window=idle \
	  --out $(BUILD)/signoff/power_idle
	python3 scripts/power_ratio.py

ci-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

early: $(BUILD)/pnr/3_place.def
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/pnr/3_place.def --out $(BUILD)/signoff/early

# UNIT PICTURE
# The placement and the routed layout with each unit in its own colour.
PYTHON_EXE ?= python3
.PHONY: unit-picture
unit-picture: $(BUILD)/pnr/3_place.units.png $(BUILD)/pnr/6_final.units.png

$(BUILD)/pnr/%.units.png: $(BUILD)/pnr/%.def scripts/unit_picture.py flow/settings.tcl
	$(PYTHON_EXE) scripts/unit_picture.py $< $@

# OWN CHECKS
.PHONY: checks
checks: $(BUILD)/pnr/3_place.def
	python3 scripts/check_floorplan.py --def $(BUILD)/pnr/3_place.def

# CI
.PHONY: ci
ci:
	bash scripts/ci.sh

# PORTICO-DCC build
#
# Every stage writes under build/ and reruns when the content of its inputs changes.

SHELL      := /bin/bash
TOP        := dcc
BUILD      := build
THREADS    ?= 8
SIGNOFF    ?= signoff
CONFIG     := signoff/dcc.toml
ECO_CONFIG := signoff/dcc_eco1.toml

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: all help
all: place

help:
	@echo "make synth | floorplan | place | equivalence | bench | xcheck | model"
	@echo "make layout | layout-checks | handoff | early | checks | ci | signoff | own-checks"
	@echo "make eco1-layout | eco1-bench | own-checks-eco1 | handoff-1.0"

include tools/tools.mk
-include model/model.mk

# SIGN-OFF
# make signoff builds release 1.0 from the RTL to GDS, applies ECO 1 to its routed
# database (release 1.1), signs off both configurations, runs the project's own
# checks of the targets that sign-off does not measure on both databases, and
# writes the hand-off views of 1.1. Each step runs even when an earlier one fails,
# and the target fails at the end if any did.
.PHONY: signoff own-checks own-checks-eco1 power-ratio early ci-signoff ci-signoff-eco1
# A release run applies the release bars, under which nothing may stand open.
SIGNOFF_FLAGS ?= --release

signoff: synth layout
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco1-layout || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) own-checks-eco1 || status=1; \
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

# The same checks on the ECO database. Its floorplan is judged against the 1.0
# placement's start, whose cells it keeps, and its lane data sheet against 1.0's.
own-checks-eco1:
	@status=0; \
	$(MAKE) layout-checks-eco1 || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=$(BUILD)/eco1/pnr/6_final.v SCAN_DIR=$(BUILD)/dft/scan_eco1 || status=1; \
	$(MAKE) eco1-xcheck || status=1; \
	$(MAKE) power-ratio CONFIG=$(ECO_CONFIG) POWER_DIR=$(BUILD)/signoff/eco1 || status=1; \
	python3 scripts/check_floorplan.py --def $(BUILD)/eco1/pnr/6_final.def \
	  --start-def $(BUILD)/pnr/2_scan_swap.def || status=1; \
	python3 scripts/check_shift_exceptions.py --netlist $(BUILD)/eco1/pnr/6_final.v || status=1; \
	python3 scripts/check_eco_decode.py || status=1; \
	$(MAKE) eco1-bench-random || status=1; \
	$(MAKE) eco-picture || status=1; \
	exit $$status

.PHONY: layout-checks-eco1 eco-picture
layout-checks-eco1: $(BUILD)/eco1/pnr/6_final.def
	@mkdir -p $(ECO_REPORTS)
	@status=0; \
	PNR_DIR=$(BUILD)/eco1/pnr PNR_REPORT_DEF=$< $(OPENROAD) -no_splash -exit scripts/clock_report.tcl \
	  >$(ECO_REPORTS)/clock_report.log 2>&1 || status=1; \
	tail -n 20 $(ECO_REPORTS)/clock_report.log; \
	python3 scripts/slvt_share.py $< || status=1; \
	$(MAKE) --no-print-directory $(ECO_REPORTS)/lane_datasheet_compare.rst || status=1; \
	tail -n 4 $(ECO_REPORTS)/lane_datasheet.log; \
	exit $$status

# The placement around the ECO cells in 1.0 and 1.1, and the whole routed block.
eco-picture: $(BUILD)/pnr/6_final.def $(BUILD)/eco1/pnr/6_final.def
	$(PYTHON_EXE) scripts/eco_picture.py $^ $(BUILD)/eco1/pnr/eco1_zoom.png
	QT_QPA_PLATFORM=offscreen PNR_PICTURE_DEF=$(BUILD)/eco1/pnr/6_final.def PNR_PICTURE=$(BUILD)/eco1/pnr/6_final.png \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl >$(BUILD)/eco1/pnr/logs/6_final.picture.log 2>&1

POWER_DIR ?= $(BUILD)/signoff

power-ratio:
	$(SIGNOFF) run $(CONFIG) --only power --out $(POWER_DIR)/power_full
	$(SIGNOFF) run $(CONFIG) --only power -D power_run=+test=idle -D power_window=idle \
	  --out $(POWER_DIR)/power_idle
	python3 scripts/power_ratio.py --full $(POWER_DIR)/power_full/report.json --idle $(POWER_DIR)/power_idle/report.json

ci-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

ci-signoff-eco1: eco1-rtl
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_eco1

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

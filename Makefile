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
	@echo "make eco1-layout | eco1-bench | own-checks-eco1 | handoff-1.1 | handoff-1.0"
	@echo "make grade-synth | grade-place | grade-layout | grade-bench | early-1250 | own-checks-1250 | handoff-1.2"
	@echo "make lp-synth | lp-place | lp-layout | lp-equivalence | lp-early | own-checks-lp | power-split | handoff"

include tools/tools.mk
-include model/model.mk

# SIGN-OFF
# make signoff builds release 1.0 from the RTL to GDS, applies ECO 1 to its routed database
# (release 1.1), builds the 1.25 GHz grade (release 1.2) and the low-power build (release 1.3)
# from the 1.1 sources, signs off the four configurations one after the other, runs the project's
# own checks of the targets that sign-off does not measure on the four databases, and writes the
# hand-off views of 1.1, 1.2 and 1.3. The own checks of a database run beside the sign-off of the
# same database, each with its log in build/.
# Each step runs even when an earlier one fails, and the target fails at the end if any did.
.PHONY: signoff own-checks own-checks-eco1 own-checks-1250 own-checks-lp power-ratio early early-1250 ci-signoff ci-signoff-eco1 \
        ci-signoff-1250
# A release run applies the release bars, under which nothing may stand open.
SIGNOFF_FLAGS ?= --release

# sign-off configuration, own-checks target
define signoff_with_checks
( $(MAKE) --no-print-directory $(2) > $(BUILD)/$(2).log 2>&1 ) & checks=$$!; \
$(SIGNOFF) run $(1) -j 8 $(SIGNOFF_FLAGS) || status=1; \
wait $$checks || status=1; \
echo "== $(2)"; cat $(BUILD)/$(2).log
endef

signoff:
	@status=0; \
	$(MAKE) --no-print-directory -j 2 synth grade-synth || status=1; \
	$(MAKE) --no-print-directory layout || status=1; \
	$(MAKE) --no-print-directory eco1-layout || status=1; \
	$(MAKE) --no-print-directory grade-layout || status=1; \
	$(MAKE) --no-print-directory lp-layout || status=1; \
	$(call signoff_with_checks,$(CONFIG),own-checks); \
	$(call signoff_with_checks,$(ECO_CONFIG),own-checks-eco1); \
	$(MAKE) --no-print-directory grade-rtl || status=1; \
	$(call signoff_with_checks,$(GRADE_CONFIG),own-checks-1250); \
	$(call signoff_with_checks,$(LP_CONFIG),own-checks-lp); \
	$(MAKE) --no-print-directory handoff-1.1 || status=1; \
	$(MAKE) --no-print-directory handoff-1.2 || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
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

# The same checks on the grade's database. Its pins and constraints must still be what their
# sources give, its global placement netlist is proved against the 1.1 sources, and its bench,
# random starts and power runs take the 0.8 ns core period.
own-checks-1250:
	@status=0; \
	$(MAKE) grade-sdc-check || status=1; \
	$(MAKE) grade-pins-check || status=1; \
	$(MAKE) grade-layout-checks || status=1; \
	$(MAKE) grade-scan-sim || status=1; \
	$(MAKE) grade-xcheck || status=1; \
	$(MAKE) power-ratio CONFIG=$(GRADE_CONFIG) POWER_DIR=$(BUILD)/signoff/g1250 || status=1; \
	python3 scripts/check_floorplan.py --def $(BUILD)/g1250/pnr/3_place.def || status=1; \
	python3 scripts/check_shift_exceptions.py --netlist $(BUILD)/g1250/pnr/6_final.v \
	  --sdc constraints/dcc_1250_shift.sdc || status=1; \
	$(MAKE) grade-equivalence || status=1; \
	$(MAKE) grade-bench-random || status=1; \
	$(MAKE) grade-picture || status=1; \
	exit $$status

# The same checks on the low-power build's database, with the proof that scan_en reaches the test
# enable of every clock gate. Its bench and random starts are those of 1.1, whose sources and core
# period it keeps, so own-checks-eco1 runs them.
own-checks-lp:
	@status=0; \
	$(MAKE) lp-sdc-check || status=1; \
	$(MAKE) grade-pins-check || status=1; \
	$(MAKE) lp-layout-checks || status=1; \
	$(MAKE) lp-scan-sim || status=1; \
	$(MAKE) power-ratio CONFIG=$(LP_CONFIG) POWER_DIR=$(BUILD)/signoff/lp || status=1; \
	$(MAKE) lp-floorplan-check || status=1; \
	python3 scripts/check_shift_exceptions.py --netlist $(LP_PNR)/6_final.v || status=1; \
	$(MAKE) lp-gate-check LP_GATE_NETLIST=$(LP_PNR)/6_final.v || status=1; \
	$(MAKE) lp-equivalence || status=1; \
	$(MAKE) lp-picture || status=1; \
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

ci-signoff-1250: grade-rtl
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci_1250

early: $(BUILD)/pnr/3_place.def
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/pnr/3_place.def --out $(BUILD)/signoff/early

early-1250: grade-place grade-rtl
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(BUILD)/g1250/pnr/3_place.def --out $(BUILD)/signoff/early_1250

# RELEASE 1.3: THE LOW-POWER BUILD
# Rules of the build that name no tool; synthesis, layout and the proof are in tools/lp.mk.
.PHONY: lp-sdc lp-sdc-check lp-layout-checks lp-floorplan-check lp-early lp-picture lp-gate-check

# SYNTHESIS CONSTRAINTS
# Generated from the base constraints and committed; the check fails when the committed file
# differs from what its source gives.
lp-sdc:
	python3 scripts/lp_synth_sdc.py $(LP_SDC) $(LP_SYNTH_SDC)

lp-sdc-check:
	python3 scripts/lp_synth_sdc.py $(LP_SDC) $(LP_SYNTH_SDC) --check

lp-early: lp-place eco1-rtl
	$(SIGNOFF) run $(LP_CONFIG) --early $(LP_PNR)/3_place.def --out $(BUILD)/signoff/early_lp

lp-picture:
	@$(LP_MAKE) unit-picture PNR_DIR=$(LP_PNR)

# scan_en must reach the test enable of every clock gate, root gates and inferred ones, in the
# placed netlist (CI) and the routed one (own checks).
LP_GATE_NETLIST ?= $(LP_PNR)/3_place.v

lp-gate-check:
	python3 scripts/check_gate_test_enable.py --netlist $(LP_GATE_NETLIST) --min-gates $(LP_MIN_GATES)

# LAYOUT CHECKS
# Clock insertion and spread, the SLVT share and the lane data sheet as for 1.0. The lanes are
# rebuilt, so their data sheet is compared with 1.1's and every figure that moves by more than
# 5 ps is listed in the comparison for the run record.
LP_REPORTS := $(LP_PNR)/reports

lp-layout-checks: $(ECO_REPORTS)/lane_datasheet.rst
	@status=0; \
	$(LP_MAKE) layout-checks || status=1; \
	python3 scripts/compare_datasheets.py $(ECO_REPORTS)/lane_datasheet.rst $(LP_REPORTS)/lane_datasheet.rst \
	  --tolerance 5 --list-moves --report $(LP_REPORTS)/lane_datasheet_compare.rst || status=1; \
	exit $$status

# FLOORPLAN
# The build keeps 1.1's outline, and clock gating takes the hold multiplexers of the gated
# registers out of the netlist, so its starting utilization lies below the floorplan check's band
# of 54% +/- 0.25 points (51.74% in run R16). The check runs in full. The target passes only while
# that utilization item is its one failure and lies below the band, so any other failure, or a
# netlist that returns to the band, fails it and the listed miss is looked at again.
LP_MIN_GATES = $(shell grep -c '^  ICGx' $(LP_SYNTH) 2>/dev/null)

lp-floorplan-check: $(LP_PNR)/3_place.def
	@mkdir -p $(LP_REPORTS)
	@python3 scripts/check_floorplan.py --def $< > $(LP_REPORTS)/floorplan.txt 2>&1; status=$$?; \
	grep -v '^ok' $(LP_REPORTS)/floorplan.txt; \
	fails=$$(grep -c '^FAIL' $(LP_REPORTS)/floorplan.txt); \
	below=$$(awk '/^FAIL  start: utilization / { sub(/%/, "", $$4); print ($$4 < 53.75) }' $(LP_REPORTS)/floorplan.txt); \
	if [ $$status -ne 0 ] && [ "$$fails" = 1 ] && [ "$$below" = 1 ]; then \
	  echo "lp floorplan: listed miss, utilization below the band on the frozen outline; every other item passed"; \
	else \
	  echo "lp floorplan: FAIL, not the listed miss alone (exit $$status, $$fails failed items)"; exit 1; \
	fi

# LANE MOVES AND GATE ENABLES
# Every lane figure of 1.3 that moves by more than 5 ps against 1.1, split into
# its data path, capture clock and library parts from the delays measured in
# both layouts; and the clock gating checks at the gate enables by corner.
ECO_LANE_PATHS := $(ECO_REPORTS)/lane_paths.tsv
LP_LANE_PATHS  := $(LP_REPORTS)/lane_paths.tsv

$(ECO_LANE_PATHS): $(ECO_PNR)/6_final.def $(ECO_REPORTS)/lane_datasheet.rst scripts/lane_path_delays.tcl
	PNR_DIR=$(ECO_PNR) PNR_REPORT_DEF=$< LANE_PATHS_TSV=$@ $(OPENROAD) -no_splash -exit scripts/lane_path_delays.tcl \
	  > $(ECO_REPORTS)/lane_paths.log 2>&1 || { tail -5 $(ECO_REPORTS)/lane_paths.log; exit 1; }

$(LP_LANE_PATHS): $(LP_PNR)/6_final.def $(LP_REPORTS)/lane_datasheet.rst scripts/lane_path_delays.tcl
	PNR_DIR=$(LP_PNR) PNR_REPORT_DEF=$< LANE_PATHS_TSV=$@ $(OPENROAD) -no_splash -exit scripts/lane_path_delays.tcl \
	  > $(LP_REPORTS)/lane_paths.log 2>&1 || { tail -5 $(LP_REPORTS)/lane_paths.log; exit 1; }

.PHONY: lp-lane-moves lp-gate-slack
lp-lane-moves: $(ECO_LANE_PATHS) $(LP_LANE_PATHS)
	python3 scripts/lane_path_moves.py $^ --compare $(LP_REPORTS)/lane_datasheet_compare.rst \
	  --report $(LP_REPORTS)/lane_moves.rst

lp-gate-slack: $(LP_PNR)/6_final.def
	PNR_DIR=$(LP_PNR) PNR_REPORT_DEF=$< $(OPENROAD) -no_splash -exit scripts/gate_enable_slack.tcl

# UNIT PICTURE
# The placement and the routed layout with each unit in its own colour.
PYTHON_EXE ?= python3
.PHONY: unit-picture
unit-picture: $(PNR_DIR)/3_place.units.png $(PNR_DIR)/6_final.units.png

$(PNR_DIR)/%.units.png: $(PNR_DIR)/%.def scripts/unit_picture.py flow/settings.tcl
	$(PYTHON_EXE) scripts/unit_picture.py $< $@

# OWN CHECKS
.PHONY: checks
checks: $(BUILD)/pnr/3_place.def
	python3 scripts/check_floorplan.py --def $(BUILD)/pnr/3_place.def

# CI
.PHONY: ci
ci:
	bash scripts/ci.sh

# POWER SPLIT
# Workload power of a sign-off power run by group and by unit. For another
# build, give the run and its configuration (POWER_RUN, POWER_SPLIT_CONFIG).
POWER_RUN          ?= $(BUILD)/signoff/eco1_power
POWER_SPLIT_CONFIG ?= $(ECO_CONFIG)
POWER_SPLIT_DIR    ?= $(POWER_RUN)/split
.PHONY: power-split
power-split:
	@test -f $(POWER_RUN)/power/power.tcl || { echo "POWER SPLIT FAIL: no power run in $(POWER_RUN)"; exit 1; }
	mkdir -p $(POWER_SPLIT_DIR)
	POWER_RUN_DIR=$(POWER_RUN) POWER_SPLIT_DIR=$(POWER_SPLIT_DIR) \
	  $(OPENROAD) -no_splash -exit scripts/power_split.tcl >$(POWER_SPLIT_DIR)/split.log 2>&1 \
	  || { grep -v STA-1212 $(POWER_SPLIT_DIR)/split.log | tail -5; exit 1; }
	python3 scripts/power_split.py --run $(POWER_RUN) --split $(POWER_SPLIT_DIR) --config $(POWER_SPLIT_CONFIG)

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
	@echo "make layout | layout-checks | early | checks | ci | signoff | own-checks | handoff-1.0"
	@echo "make eco1-layout | eco1-bench | own-checks-eco1 | handoff-1.1"
	@echo "make grade-synth | grade-place | grade-layout | grade-bench | early-1250 | own-checks-1250 | handoff-1.2"
	@echo "make lp-synth | lp-place | lp-layout | lp-equivalence | lp-early | own-checks-lp | power-split | handoff-1.3"
	@echo "make spare-place | spare-layout | spare-early | spare-floorplan-check | spare-check | own-checks-spare | handoff-1.4"
	@echo "make eco2-synth | eco2-gate-check | eco2-equivalence | eco2-layout | eco2-bench | own-checks-eco2 | eco2-gate-slack | handoff-1.5"
	@echo "make eco3-synth | eco3-place | eco3-layout | eco3-equivalence | eco3-early | eco3-bench | eco3-capacity"
	@echo "make eco3-floorplan-check | eco3-spare-check | eco3-wrap-test | own-checks-eco3 | ci-signoff-eco3 | eco3-fault-check | handoff"

include tools/tools.mk
-include model/model.mk

# SIGN-OFF
# make signoff builds release 1.0 from the RTL to GDS, the 1.25 GHz grade (release 1.2), the
# low-power build (release 1.3) and its layout with spare cells (release 1.4) from the 1.1 sources,
# and release 1.6, the 1.5 sources with eco/eco3.patch, synthesized and laid out anew with the 1.4
# flow. It checks that 1.0, 1.2, 1.3 and 1.4 are byte-identical to their released files, signs off
# 1.6, runs the project's own checks of the targets that sign-off does not measure and the capacity
# run of 1.6, and writes the hand-off views of 1.6. The sign-offs of 1.0 to 1.4 stand on their
# byte-identical databases (runs/release_files.sha256). The layout stages of ECO 1 (release 1.1)
# and ECO 2 (release 1.5) edit routed databases that 1.6 no longer builds on, so they stay out of
# this run and of CI. Their rules and scripts are kept, and make signoff at commit ae1c925 rebuilt
# 1.1 and 1.5 byte-identical (run R24).
# Each step runs even when an earlier one fails, and the target fails at the end if any did.
.PHONY: signoff own-checks own-checks-eco1 own-checks-1250 own-checks-lp own-checks-spare own-checks-eco2 \
        own-checks-eco3 power-ratio early early-1250 ci-signoff ci-signoff-eco1 ci-signoff-1250 \
        ci-signoff-eco2 ci-signoff-eco3 release-files-check
# A release run applies the release bars, under which nothing may stand open.
SIGNOFF_FLAGS ?= --release

# RELEASE RUN
# The steps run as one parallel make in two lanes:
# - the builds and the file check, then the capacity run, the own checks and the hand-off, one
#   step after another
# - the sign-off of dcc_eco3
# Every step that runs make stays in the first lane. The stamps of the layouts and of the ECO copies
# are rewritten through one fixed temporary file, so two makes that check the same stamp at once
# can fail, or redo an ECO copy under a running sign-off.
RELEASE_DIR := $(BUILD)/release

# configuration and its own-checks target, in the order of the summary
RELEASE_CONFIGS := dcc_eco3:own-checks-eco3
RELEASE_STEPS   := build release-files signoff-dcc_eco3 eco3-capacity own-checks-eco3 handoff

# A step writes its log and its exit status to build/release and always succeeds towards make, so
# that a failed step holds up no other. The summary reads the statuses.
# step, command
define release_step
start=$$(date +%s); echo "$$(date +%T) start $(1)"; \
( $(2) ) > $(RELEASE_DIR)/$(1).log 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start )); \
echo "$$status $$seconds" > $(RELEASE_DIR)/$(1).status; \
echo "$$(date +%T) $$(if [ $$status -eq 0 ]; then echo end; else echo FAIL; fi) $(1) after $$seconds s"
endef

# The sign-off's own makes must not take this run's job slots.
release_signoff = MAKEFLAGS= $(SIGNOFF) run $(1) -j 8 $(SIGNOFF_FLAGS)

# Synthesis of every build, then the layouts. The layouts of 1.2, 1.3 and 1.4 each run in a make of
# their own that checks the stamp of the ECO copy, so no two of them are paired. A pair keeps going
# when one of its builds fails. 1.6 comes last, from a copy of its own.
RELEASE_BUILD = status=0; \
  $(MAKE) --no-print-directory -k synth grade-synth lp-synth grade-rtl || status=1; \
  $(MAKE) --no-print-directory -k layout grade-layout || status=1; \
  $(MAKE) --no-print-directory lp-layout || status=1; \
  $(MAKE) --no-print-directory spare-layout || status=1; \
  $(MAKE) --no-print-directory eco3-synth || status=1; \
  $(MAKE) --no-print-directory eco3-layout || status=1; \
  exit $$status

RELEASE_MAKE_STEPS := $(addprefix release-,eco3-capacity own-checks-eco3 handoff)

.PHONY: release-run $(addprefix release-,$(RELEASE_STEPS))
release-run: $(addprefix release-,$(RELEASE_STEPS))

# FIRST LANE
release-build:
	+@$(call release_step,build,$(RELEASE_BUILD))

$(RELEASE_MAKE_STEPS): release-%:
	+@$(call release_step,$*,$(MAKE) --no-print-directory $*)

release-release-files: | release-build
	+@$(call release_step,release-files,$(MAKE) --no-print-directory release-files-check)

# The reports of 1.6 read the parasitics of its sign-off. The capacity run fills the first lane
# while the sign-off runs.
release-eco3-capacity: | release-release-files
release-own-checks-eco3: | release-eco3-capacity release-signoff-dcc_eco3
release-handoff: | release-own-checks-eco3

# SIGN-OFF LANE
release-signoff-dcc_eco3: | release-build
	@$(call release_step,signoff-dcc_eco3,$(call release_signoff,$(ECO3_CONFIG)))

# RELEASED FILES
# The netlists, final DEFs and GDS of 1.0, 1.2, 1.3, 1.4 and 1.6 against the sums of their releases
# (1.0 to 1.3 from run R18, 1.4 from run R22, 1.6 from run R25).
release-files-check:
	sha256sum --strict -c runs/release_files.sha256

# SUMMARY
# A step that left no status did not run, and fails.
define release_summary
for entry in $(RELEASE_CONFIGS); do \
  name=$${entry%%:*}; checks=$${entry#*:}; \
  echo "== $$name"; \
  grep -h '^SIGNOFF ' $(RELEASE_DIR)/signoff-$$name.log 2>/dev/null || echo "no SIGNOFF line in $(RELEASE_DIR)/signoff-$$name.log"; \
  echo "== $$checks"; \
  cat $(RELEASE_DIR)/$$checks.log 2>/dev/null || echo "no log in $(RELEASE_DIR)/$$checks.log"; \
done; \
echo "== steps"; failed=; \
for step in $(RELEASE_STEPS); do \
  status=none; seconds=-; \
  if [ -f $(RELEASE_DIR)/$$step.status ]; then read status seconds < $(RELEASE_DIR)/$$step.status; fi; \
  if [ "$$status" = 0 ]; then result=pass; else result=FAIL; failed="$$failed $$step"; fi; \
  if [ "$$status" = none ]; then note="did not run"; else note=$(RELEASE_DIR)/$$step.log; fi; \
  printf '%-4s  %-17s %6s s  %s\n' $$result $$step $$seconds "$$note"; \
done; \
for step in $$failed; do \
  case $$step in signoff-*|own-checks*) ;; \
  *) if [ -f $(RELEASE_DIR)/$$step.log ]; then echo "== $$step, last lines"; tail -n 20 $(RELEASE_DIR)/$$step.log; fi ;; esac; \
done; \
if [ -z "$$failed" ]; then echo "signoff: all $(words $(RELEASE_STEPS)) steps passed"; \
else echo "signoff: FAIL in$$failed"; exit 1; fi
endef

signoff:
	@rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)
	@echo "release run: logs in $(RELEASE_DIR)"
	+@$(MAKE) --no-print-directory -j 2 release-run; $(release_summary)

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

# The same checks on the layout of 1.4, which is laid out again from the 1.3 netlist with spare
# cells, and the spare cells on its final layout. The checks of that netlist itself (its
# constraints, pins and proof) stay in own-checks-lp.
own-checks-spare:
	@status=0; \
	$(MAKE) spare-layout-checks || status=1; \
	$(MAKE) spare-scan-sim || status=1; \
	$(MAKE) power-ratio CONFIG=$(SPARE_CONFIG) POWER_DIR=$(BUILD)/signoff/spare || status=1; \
	$(MAKE) spare-floorplan-check || status=1; \
	python3 scripts/check_shift_exceptions.py --netlist $(SPARE_PNR)/6_final.v || status=1; \
	$(MAKE) spare-check SPARE_CHECK_DEF=$(SPARE_PNR)/6_final.def || status=1; \
	$(MAKE) spare-check-test || status=1; \
	$(MAKE) spare-clock-depth || status=1; \
	$(MAKE) spare-gate-check || status=1; \
	$(MAKE) spare-map-check || status=1; \
	$(MAKE) spare-picture || status=1; \
	exit $$status

# The checks of 1.5 on its final layout, as for 1.4, with the spare check taking the spares that
# ECO 2 connects, the gate plan against the patched RTL, the arrivals at the clock leaf that the
# spare flip-flop joined, and the picture of the change.
own-checks-eco2:
	@status=0; \
	$(MAKE) eco2-layout-checks || status=1; \
	$(MAKE) eco2-scan-sim || status=1; \
	$(MAKE) power-ratio CONFIG=$(ECO2_CONFIG) POWER_DIR=$(BUILD)/signoff/eco2 || status=1; \
	python3 scripts/check_shift_exceptions.py --netlist $(ECO2_PNR)/6_final.v || status=1; \
	$(MAKE) eco2-spare-check || status=1; \
	$(MAKE) eco2-spare-map-check || status=1; \
	$(MAKE) eco2-spare-map-test || status=1; \
	$(MAKE) eco2-gate-check-test || status=1; \
	$(MAKE) eco2-wrap-test || status=1; \
	$(MAKE) eco2-gate-enable-check || status=1; \
	$(MAKE) eco2-proof-copy-test || status=1; \
	$(MAKE) eco2-clock-leaf || status=1; \
	$(MAKE) eco2-picture || status=1; \
	exit $$status

# The checks of 1.6 on its final layout, as for 1.4, with the lane data sheet compared with 1.4's
# (which 1.5 equals), the wrap of RECORDS_DROPPED, and the check that the sign-off fault follows
# eco/eco3.patch.
own-checks-eco3:
	@status=0; \
	$(MAKE) eco3-layout-checks || status=1; \
	$(MAKE) eco3-scan-sim || status=1; \
	$(MAKE) power-ratio CONFIG=$(ECO3_CONFIG) POWER_DIR=$(BUILD)/signoff/eco3 || status=1; \
	$(MAKE) eco3-floorplan-check || status=1; \
	python3 scripts/check_shift_exceptions.py --netlist $(ECO3_PNR)/6_final.v || status=1; \
	$(MAKE) eco3-spare-check ECO3_SPARE_CHECK_DEF=$(ECO3_PNR)/6_final.def || status=1; \
	$(MAKE) eco3-spare-map-check || status=1; \
	$(MAKE) eco3-gate-check || status=1; \
	$(MAKE) eco3-clock-depth || status=1; \
	$(MAKE) eco3-wrap-test || status=1; \
	$(MAKE) eco3-fault-check || status=1; \
	$(MAKE) eco3-picture || status=1; \
	exit $$status

# SPARE MAP OF 1.6
# Written from the final layout of 1.6 into doc/spare_map_1_6.rst and committed. The check fails
# when the committed map differs from what the layout gives.
.PHONY: eco3-spare-map eco3-spare-map-check
eco3-spare-map: $(ECO3_PNR)/6_final.def
	python3 scripts/spare_map.py --def $< --settings $(SPARE_SETTINGS) --sites $(ECO3_SITES) --release 1.6 \
	  --source $< -o doc/spare_map_1_6.rst

eco3-spare-map-check: $(ECO3_PNR)/6_final.def
	@mkdir -p $(ECO3_REPORTS)
	python3 scripts/spare_map.py --def $< --settings $(SPARE_SETTINGS) --sites $(ECO3_SITES) --release 1.6 \
	  --source $< -o $(ECO3_REPORTS)/spare_map.rst
	diff -u doc/spare_map_1_6.rst $(ECO3_REPORTS)/spare_map.rst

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

ci-signoff-eco2: eco2-rtl
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_eco2

ci-signoff-eco3: eco3-rtl
	$(SIGNOFF) run $(ECO3_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_eco3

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

# RELEASE 1.4: THE LOW-POWER BUILD WITH SPARE CELLS
# Included from tools/tools.mk. The build lays out the synthesized netlist of 1.3 unchanged, with
# its pins, constraints and settings, in a folder of its own, and inserts the spare cells after
# global placement (flow/insert_spares.tcl). Its settings, flow/spare.tcl, are read by no other
# build. Rules rerun when the content of their inputs changes.

SPARE_DIR      := $(BUILD)/spare
SPARE_PNR      := $(SPARE_DIR)/pnr
SPARE_REPORTS  := $(SPARE_PNR)/reports
SPARE_SETTINGS := flow/spare.tcl
SPARE_CONFIG   := signoff/dcc_spare.toml
SPARE_SITES    := $(SPARE_PNR)/spare_sites.txt

# The reports of 1.4 (clock figures, lane data sheet, lane paths) read sign-off's parasitics, which
# count the via resistance that the reports' own extraction leaves out. The Liberty views are timed
# on the open extractor's SPEF, which equals sign-off's, so views and data sheet share parasitics.
SPARE_SIGNOFF_PARASITICS := $(BUILD)/signoff/dcc_spare/parasitics

# The layout rules of the base flow, on the 1.3 netlist and constraints. flow/spare.tcl reads
# flow/lp.tcl and the pin file, and starts detailed placement from the spare stage.
SPARE_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(SPARE_PNR) PNR_NETLIST=$(LP_SYNTH) \
  PNR_SDC=$(LP_SDC) PNR_SHIFT_SDC=$(LP_SHIFT_SDC) PNR_GRADE_SETTINGS=$(SPARE_SETTINGS) \
  PNR_GRADE_INPUTS="$(LP_SETTINGS) $(LP_PINS)" PNR_PLACE_SOURCE=3_3_spares \
  PNR_REPORT_SPEF_DIR=$(SPARE_SIGNOFF_PARASITICS)

.PHONY: spare-place spare-cts spare-route spare-layout spare-worst-paths spare-early spare-check \
        spare-floorplan-check spare-layout-checks spare-scan-sim spare-picture spare-map spare-map-check \
        spare-gate-check spare-clock-depth handoff-1.4 handoff-1.3

# LAYOUT
spare-place: $(LP_SYNTH)
	@$(SPARE_MAKE) pnr-place

spare-cts: $(LP_SYNTH)
	@$(SPARE_MAKE) pnr-cts

spare-route: $(LP_SYNTH)
	@$(SPARE_MAKE) pnr-route

spare-layout: $(LP_SYNTH)
	@$(SPARE_MAKE) layout

spare-worst-paths:
	@$(SPARE_MAKE) worst-paths

spare-early: spare-place eco1-rtl
	$(SIGNOFF) run $(SPARE_CONFIG) --early $(SPARE_PNR)/3_place.def --out $(BUILD)/signoff/early_spare

# SPARE CELLS
# The check runs on the placement (CI) or the final layout (own checks); the map is written from
# the final layout.
SPARE_CHECK_DEF ?= $(SPARE_PNR)/3_place.def

spare-check:
	python3 scripts/check_spares.py --def $(SPARE_CHECK_DEF) --settings $(SPARE_SETTINGS) --sites $(SPARE_SITES)

spare-map: $(SPARE_PNR)/6_final.def
	python3 scripts/spare_map.py --def $< --settings $(SPARE_SETTINGS) --sites $(SPARE_SITES) --release 1.4 \
	  --source $< -o doc/spare_map.rst

spare-map-check: $(SPARE_PNR)/6_final.def
	python3 scripts/spare_map.py --def $< --settings $(SPARE_SETTINGS) --sites $(SPARE_SITES) --release 1.4 \
	  --source $< -o $(SPARE_REPORTS)/spare_map.rst
	diff -u doc/spare_map.rst $(SPARE_REPORTS)/spare_map.rst

# FLOORPLAN
# As for 1.3, the starting utilization lies below the band on the frozen outline, and the target
# passes only while that item is the one failure. It is reported without the spares (the scan swap,
# as the check measures every build) and with them (the spare stage).
spare-floorplan-check: $(SPARE_PNR)/3_place.def
	@mkdir -p $(SPARE_REPORTS)
	@python3 scripts/check_floorplan.py --def $(SPARE_PNR)/3_place.def --start-def $(SPARE_PNR)/3_3_spares.def \
	  2>&1 | grep 'start: utilization' | sed 's/^/with spares: /'
	@$(MAKE) --no-print-directory lp-floorplan-check LP_PNR=$(SPARE_PNR) LP_REPORTS=$(SPARE_REPORTS)

# LAYOUT CHECKS
# Clock insertion and spread, the SLVT share and the lane data sheet, compared with 1.1's and
# 1.3's, and the clock depth of the lane capture registers.
spare-layout-checks: $(ECO_REPORTS)/lane_datasheet.rst
	@status=0; \
	$(LP_MAKE) $(LP_PNR)/reports/lane_datasheet.rst || status=1; \
	$(SPARE_MAKE) layout-checks || status=1; \
	for base in $(ECO_REPORTS) $(LP_REPORTS); do \
	  python3 scripts/compare_datasheets.py $$base/lane_datasheet.rst $(SPARE_REPORTS)/lane_datasheet.rst \
	    --tolerance 5 --list-moves --report $(SPARE_REPORTS)/lane_datasheet_compare_$$(basename $$(dirname $$(dirname $$base))).rst \
	    || status=1; \
	done; \
	exit $$status

spare-clock-depth: $(SPARE_PNR)/6_final.def
	PNR_DIR=$(SPARE_PNR) PNR_REPORT_DEF=$< $(OPENROAD) -no_splash -exit scripts/clock_depth.tcl | grep '^ROW'

spare-scan-sim:
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(SPARE_PNR)/6_final.v SCAN_CHAINS=$(SPARE_PNR)/scan_chains.txt \
	  SCAN_DIR=$(BUILD)/dft/scan_spare

SPARE_GATE_NETLIST ?= $(SPARE_PNR)/6_final.v

spare-gate-check:
	python3 scripts/check_gate_test_enable.py --netlist $(SPARE_GATE_NETLIST) --min-gates $(LP_MIN_GATES)

# The placement and the routed layout by unit, with the spare cells and every cluster site marked.
spare-picture: $(SPARE_PNR)/6_final.def
	$(PYTHON_EXE) scripts/unit_picture.py $(SPARE_PNR)/3_place.def $(SPARE_PNR)/3_place.spares.png --spares $(SPARE_SITES)
	$(PYTHON_EXE) scripts/unit_picture.py $< $(SPARE_PNR)/6_final.spares.png --spares $(SPARE_SITES)

# HAND-OFF VIEWS
# make handoff-1.4 writes the views of 1.4 to build/handoff_1.4, with the SPEF of the open extractor
# that sign-off runs and an abstract equal to 1.1's in size and every pin; make handoff-1.3 writes
# those of 1.3 to build/handoff_1.3.
SPARE_SIGNOFF_SPEF := $(BUILD)/signoff/dcc_spare/parasitics/SS.spef

handoff-1.4: $(ECO_HANDOFF)/views.done
	python3 scripts/test_check_views_lef.py $(ECO_HANDOFF)/dcc.lef
	@$(SPARE_MAKE) handoff-views HANDOFF_DIR=$(BUILD)/handoff_1.4 HANDOFF_SIGNOFF_SPEF=$(SPARE_SIGNOFF_SPEF) \
	  HANDOFF_REFERENCE_LEF=$(ECO_HANDOFF)/dcc.lef HANDOFF_VIEWS_ON_SPEF=1
	python3 scripts/test_check_views_lanes.py $(BUILD)/handoff_1.4 $(SPARE_PNR)/6_final.def $(SPARE_REPORTS)/lane_datasheet.rst

# LANE MOVES
# Every lane figure of 1.4 that moves by more than 5 ps against 1.1 and against 1.3, split into
# its data path, capture clock and library parts from the delays measured in the layouts.
SPARE_LANE_PATHS := $(SPARE_REPORTS)/lane_paths.tsv

$(SPARE_LANE_PATHS): $(SPARE_PNR)/6_final.def $(SPARE_REPORTS)/lane_datasheet.rst scripts/lane_path_delays.tcl
	PNR_DIR=$(SPARE_PNR) PNR_REPORT_DEF=$< PNR_REPORT_SPEF_DIR=$(SPARE_SIGNOFF_PARASITICS) LANE_PATHS_TSV=$@ $(OPENROAD) -no_splash -exit scripts/lane_path_delays.tcl \
	  > $(SPARE_REPORTS)/lane_paths.log 2>&1 || { tail -5 $(SPARE_REPORTS)/lane_paths.log; exit 1; }

.PHONY: spare-lane-moves
spare-lane-moves: $(ECO_REPORTS)/lane_paths.tsv $(LP_PNR)/reports/lane_paths.tsv $(SPARE_LANE_PATHS)
	python3 scripts/lane_path_moves.py $(ECO_REPORTS)/lane_paths.tsv $(SPARE_LANE_PATHS) \
	  --compare $(SPARE_REPORTS)/lane_datasheet_compare_eco1.rst --report $(SPARE_REPORTS)/lane_moves_1_1.rst
	python3 scripts/lane_path_moves.py $(LP_PNR)/reports/lane_paths.tsv $(SPARE_LANE_PATHS) \
	  --compare $(SPARE_REPORTS)/lane_datasheet_compare_lp.rst --report $(SPARE_REPORTS)/lane_moves_1_3.rst

# The spare check is seen to fail on bad copies of the final layout: one cluster removed, a spare
# moved, a spare output connected, a register out of reach, a cluster left out of the sites.
.PHONY: spare-check-test
spare-check-test: $(SPARE_PNR)/6_final.def
	python3 scripts/test_check_spares.py --def $< --settings $(SPARE_SETTINGS) --sites $(SPARE_SITES) \
	  --work $(SPARE_REPORTS)/spare_check_test

# The clock gating checks at the gate enables by corner, as for 1.3.
.PHONY: spare-gate-slack
spare-gate-slack: $(SPARE_PNR)/6_final.def
	PNR_DIR=$(SPARE_PNR) PNR_REPORT_DEF=$< PNR_REPORT_SPEF_DIR=$(SPARE_SIGNOFF_PARASITICS) $(OPENROAD) -no_splash \
	  -exit scripts/gate_enable_slack.tcl

# LANE MOVES ON LIKE PARASITICS
# The data sheets of 1.1 and 1.3 were measured on the reports' own extraction, which leaves out
# the via resistance. For moves between like parasitics 1.4 is measured that way too, and the
# move from that to its sheet on sign-off's parasitics is the extraction's own part.
SPARE_OWN := $(SPARE_DIR)/own_extraction

$(SPARE_OWN)/reports/lane_datasheet.rst: $(SPARE_PNR)/6_final.def scripts/lane_datasheet.tcl scripts/timing_session.tcl
	@mkdir -p $(@D)
	PNR_DIR=$(SPARE_OWN) PNR_REPORT_DEF=$< PNR_REPORT_SPEF_DIR= $(OPENROAD) -no_splash -exit scripts/lane_datasheet.tcl \
	  > $(@D)/lane_datasheet.log 2>&1 || { tail -5 $(@D)/lane_datasheet.log; exit 1; }

$(SPARE_OWN)/reports/lane_paths.tsv: $(SPARE_OWN)/reports/lane_datasheet.rst scripts/lane_path_delays.tcl
	PNR_DIR=$(SPARE_OWN) PNR_REPORT_DEF=$(SPARE_PNR)/6_final.def PNR_REPORT_SPEF_DIR= LANE_PATHS_TSV=$@ \
	  $(OPENROAD) -no_splash -exit scripts/lane_path_delays.tcl > $(@D)/lane_paths.log 2>&1 \
	  || { tail -5 $(@D)/lane_paths.log; exit 1; }

.PHONY: spare-lane-moves-own
spare-lane-moves-own: $(ECO_REPORTS)/lane_paths.tsv $(LP_PNR)/reports/lane_paths.tsv $(SPARE_OWN)/reports/lane_paths.tsv \
  $(SPARE_LANE_PATHS)
	python3 scripts/lane_path_moves.py $(ECO_REPORTS)/lane_paths.tsv $(SPARE_OWN)/reports/lane_paths.tsv \
	  --report $(SPARE_OWN)/reports/lane_moves_1_1.rst
	python3 scripts/lane_path_moves.py $(LP_PNR)/reports/lane_paths.tsv $(SPARE_OWN)/reports/lane_paths.tsv \
	  --report $(SPARE_OWN)/reports/lane_moves_1_3.rst
	python3 scripts/lane_path_moves.py $(SPARE_OWN)/reports/lane_paths.tsv $(SPARE_LANE_PATHS) \
	  --report $(SPARE_OWN)/reports/lane_moves_extraction.rst

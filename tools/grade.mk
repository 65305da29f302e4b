# RELEASE 1.2: THE 1.25 GHZ CORE CLOCK GRADE
# Included from tools/tools.mk. The grade is built from the sources of 1.1 (the copy that ECO 1
# patches under build/eco1/src), synthesized for the 0.8 ns core clock and laid out from the
# start in a folder of its own, with the 1.0 pins from flow/pins.txt. Nothing here is read by
# the 1.0 or ECO 1 builds. Rules rerun when the content of their inputs changes.

GRADE_DIR      := $(BUILD)/g1250
GRADE_SYNTH    := $(GRADE_DIR)/synth/dcc_synth.v
GRADE_SDC      := constraints/dcc_1250_func.sdc
GRADE_SHIFT_SDC := constraints/dcc_1250_shift.sdc
GRADE_SETTINGS := flow/grade_1250.tcl
GRADE_PINS     := flow/pins.txt
GRADE_PNR      := $(GRADE_DIR)/pnr
GRADE_CONFIG   := signoff/dcc_1250.toml
GRADE_PERIOD   := 0.8

# The layout rules of the base flow, on the grade's folder, netlist, constraints and settings.
GRADE_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(GRADE_PNR) PNR_NETLIST=$(GRADE_SYNTH) \
  PNR_SDC=$(GRADE_SDC) PNR_SHIFT_SDC=$(GRADE_SHIFT_SDC) PNR_GRADE_SETTINGS=$(GRADE_SETTINGS) \
  PNR_GRADE_INPUTS=$(GRADE_PINS)

.PHONY: grade-sdc grade-sdc-check grade-pins grade-pins-check grade-rtl grade-synth grade-place \
        grade-layout grade-equivalence grade-bench grade-layout-checks

# CONSTRAINTS AND PINS
# Generated files, committed: the grade's constraints from the base ones, the pin file from the
# routed 1.0 layout. The checks fail when a committed file differs from what its source gives.
grade-sdc:
	python3 scripts/grade_sdc.py constraints/dcc_func.sdc $(GRADE_SDC) --period 800 --name "1.25 GHz"
	python3 scripts/grade_sdc.py constraints/dcc_shift.sdc $(GRADE_SHIFT_SDC) --period 800 --name "1.25 GHz"

grade-sdc-check:
	python3 scripts/grade_sdc.py constraints/dcc_func.sdc $(GRADE_SDC) --period 800 --name "1.25 GHz" --check
	python3 scripts/grade_sdc.py constraints/dcc_shift.sdc $(GRADE_SHIFT_SDC) --period 800 --name "1.25 GHz" --check

GRADE_PIN_SOURCE := the routed layout of release 1.0 (build/pnr/6_final.def)

grade-pins: $(PNR_DIR)/6_final.def
	python3 scripts/pin_file.py $< $(GRADE_PINS) --source "$(GRADE_PIN_SOURCE)"

grade-pins-check: $(PNR_DIR)/6_final.def
	python3 scripts/pin_file.py $< $(GRADE_PINS) --source "$(GRADE_PIN_SOURCE)" --check

# DESIGN DESCRIPTION
# The 1.1 copy's description with the core clock at 0.8 ns, so that sign-off's bench runs at
# the grade's period, and with the grade's constraints.
$(GRADE_DIR)/design.json: $(ECO_DIR)/design.json
	@mkdir -p $(@D)
	sed -e '/"port": "core_clk"/,/"target_ns"/ s/0\.8889/$(GRADE_PERIOD)/' \
	    -e 's#"constraints/dcc_func.sdc"#"$(GRADE_SDC)"#' $< > $@.new
	@grep -q '"period_ns": $(GRADE_PERIOD),' $@.new && grep -q '"$(GRADE_SDC)"' $@.new \
	  || { echo "grade: the design description did not take the grade's period and constraints"; exit 1; }
	mv $@.new $@

grade-rtl: $(GRADE_DIR)/design.json

# SYNTHESIS
$(GRADE_DIR)/synth/inputs.sha256: $(ECO_DIR)/design.json FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SRC)/files.f $(shell cat $(ECO_SRC)/files.f 2>/dev/null) $(GRADE_SDC) $(SYNTH_SCRIPT) \
	  tools/synth.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_SYNTH): $(GRADE_DIR)/synth/inputs.sha256
	rm -rf $(@D)/stages
	start=$$(date +%s); \
	gatesyn --run-record $(@D)/synth.run.json $(SYNTH_SCRIPT) $(ECO_SRC)/files.f $(GRADE_SDC) $(@D) flat \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }; \
	echo "run time $$(( $$(date +%s) - start )) s" >> $(@D)/synth.log
	$(call vt_share,$(@D))

grade-synth: $(GRADE_SYNTH)

# LAYOUT
grade-place: $(GRADE_SYNTH)
	@$(GRADE_MAKE) pnr-place

grade-layout: $(GRADE_SYNTH)
	@$(GRADE_MAKE) layout

# LAYOUT CHECKS
# Clock insertion and spread, the SLVT share and the lane data sheet as for 1.0. The lanes are
# rebuilt, so their data sheet is compared with 1.1's and every figure that moves by more than
# 5 ps is listed in the comparison for the run record.
GRADE_REPORTS := $(GRADE_PNR)/reports

grade-layout-checks: $(ECO_REPORTS)/lane_datasheet.rst
	@status=0; \
	$(GRADE_MAKE) layout-checks || status=1; \
	python3 scripts/compare_datasheets.py $(ECO_REPORTS)/lane_datasheet.rst $(GRADE_REPORTS)/lane_datasheet.rst \
	  --tolerance 5 --list-moves --report $(GRADE_REPORTS)/lane_datasheet_compare.rst || status=1; \
	exit $$status

# HAND-OFF VIEWS OF 1.2
# make handoff-1.2 writes them to build/handoff_1.2. The SPEF comes from the open extractor that sign-off
# runs and must hold sign-off's total, and the abstract must equal the 1.1 abstract in size and
# in every pin. The comparison is first seen to fail on a copy of the 1.1 abstract with one pin
# moved, and the lane comparison afterwards on a copy of the views with one pin's FF hold 6 ps off.
GRADE_SIGNOFF_SPEF := $(BUILD)/signoff/dcc_1250/parasitics/SS.spef

GRADE_HANDOFF := $(BUILD)/handoff_1.2

.PHONY: handoff-1.2
handoff-1.2: $(ECO_HANDOFF)/views.done
	python3 scripts/test_check_views_lef.py $(ECO_HANDOFF)/dcc.lef
	@$(GRADE_MAKE) handoff-views HANDOFF_DIR=$(GRADE_HANDOFF) HANDOFF_SIGNOFF_SPEF=$(GRADE_SIGNOFF_SPEF) \
	  HANDOFF_REFERENCE_LEF=$(ECO_HANDOFF)/dcc.lef
	python3 scripts/test_check_views_lanes.py $(GRADE_HANDOFF) $(GRADE_PNR)/6_final.def $(GRADE_REPORTS)/lane_datasheet.rst

# EQUIVALENCE
# The netlist of global placement against the 1.1 sources, guided by the grade's synthesis.
GRADE_EQ_DIR = $(realpath $(BUILD))/g1250/eqcheck

grade-equivalence: grade-place
	$(call eq_proof,$(GRADE_PNR)/3_place.v,$(ECO_SRC)/files.f,$(GRADE_DIR)/synth/stages,$(GRADE_EQ_DIR))

# BENCH
# The 1.1 bench at the grade's core period.
grade-bench: $(ECO_DIR)/design.json
	@$(MAKE) --no-print-directory bench $(ECO_BENCH) BENCH_DIR=$(GRADE_DIR)/bench BENCH_PERIOD=$(GRADE_PERIOD)

# SCAN, PICTURES AND RANDOM STARTS
.PHONY: grade-scan-sim grade-picture grade-bench-random grade-xcheck
grade-scan-sim:
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(GRADE_PNR)/6_final.v SCAN_CHAINS=$(GRADE_PNR)/scan_chains.txt \
	  SCAN_DIR=$(BUILD)/dft/scan_1250

grade-picture:
	@$(GRADE_MAKE) unit-picture PNR_DIR=$(GRADE_PNR)

grade-bench-random: $(ECO_DIR)/design.json
	@$(MAKE) --no-print-directory bench-random $(ECO_BENCH) BENCH_DIR=$(GRADE_DIR)/bench BENCH_PERIOD=$(GRADE_PERIOD)

grade-xcheck: $(ECO_DIR)/design.json
	@$(MAKE) --no-print-directory xcheck $(ECO_BENCH) BENCH_DIR=$(GRADE_DIR)/bench BENCH_PERIOD=$(GRADE_PERIOD)

.PHONY: grade-worst-paths
grade-worst-paths:
	@$(GRADE_MAKE) worst-paths

# RELEASE 1.6: THE 16-ENTRY DQ LANE FIFOS, LAID OUT ANEW WITH SPARE CELLS
# Included from tools/tools.mk. eco/eco3.patch applies after the patches of ECO 1 and ECO 2 to a copy
# of the sources under build/eco3/src. The copy is synthesized with the 1.3 settings and laid out
# from the start with the 1.4 flow in a folder of its own. Nothing here is read by the builds of 1.0
# to 1.5. Rules rerun when the content of their inputs changes.

ECO3_DIR      := $(BUILD)/eco3
ECO3_SRC      := $(ECO3_DIR)/src
ECO3_PATCH    := eco/eco3.patch
ECO3_PATCHES  := $(ECO_PATCH) $(ECO2_PATCH) $(ECO3_PATCH)
ECO3_SYNTH    := $(ECO3_DIR)/synth/dcc_synth.v
ECO3_PNR      := $(ECO3_DIR)/pnr
ECO3_REPORTS  := $(ECO3_PNR)/reports
ECO3_CONFIG   := signoff/dcc_eco3.toml
ECO3_SETTINGS := flow/eco3.tcl
ECO3_SITES    := $(ECO3_PNR)/spare_sites.txt
ECO3_FAULT    := signoff/faults/eco3_without_rtl.patch

# The reports of 1.6 read sign-off's parasitics, as those of 1.4 do.
ECO3_SIGNOFF_PARASITICS := $(BUILD)/signoff/dcc_eco3/parasitics

.PHONY: eco3-rtl eco3-synth eco3-place eco3-cts eco3-route eco3-layout eco3-worst-paths eco3-equivalence \
        eco3-early eco3-bench eco3-bench-random eco3-xcheck eco3-capacity eco3-fault eco3-fault-check

# PATCHED COPY
$(ECO3_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO3_PATCHES) design.json rtl/files.f rtl/*.sv tb/*.sv sim/*.v > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO3_DIR)/design.json: $(ECO3_DIR)/inputs.sha256
	rm -rf $(ECO3_SRC) $(ECO3_DIR)/patch.log && mkdir -p $(ECO3_SRC)
	cp -r rtl tb sim design.json $(ECO3_SRC)/
	cd $(ECO3_SRC) && for patch in $(ECO3_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch >> ../patch.log || { cat ../patch.log; exit 1; }; done
	sed 's#^rtl/#$(ECO3_SRC)/rtl/#' $(ECO3_SRC)/rtl/files.f > $(ECO3_SRC)/files.f
	sed -e 's#"\(rtl\|tb\)/#"$(ECO3_SRC)/\1/#g' $(ECO3_SRC)/design.json > $@

eco3-rtl: $(ECO3_DIR)/design.json

# SYNTHESIS OF THE COPY
# The 1.3 script, constraints and test enable step, as for the 1.3 netlist.
$(ECO3_DIR)/synth/inputs.sha256: $(ECO3_DIR)/design.json FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO3_SRC)/files.f $(shell cat $(ECO3_SRC)/files.f 2>/dev/null) $(LP_SYNTH_SDC) $(LP_SYNTH_SCRIPT) \
	  $(SYNTH_SCRIPT) tools/synth.mk scripts/gate_test_enable.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO3_SYNTH): $(ECO3_DIR)/synth/inputs.sha256
	rm -rf $(@D)/stages $(@D)/hints
	start=$$(date +%s); \
	gatesyn --run-record $(@D)/synth.run.json $(LP_SYNTH_SCRIPT) $(ECO3_SRC)/files.f $(LP_SYNTH_SDC) $(@D) flat \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }; \
	echo "run time $$(( $$(date +%s) - start )) s" >> $(@D)/synth.log
	mv $(@D)/dcc_synth.v $(@D)/dcc_synth.gatesyn.v
	python3 scripts/gate_test_enable.py $(@D)/dcc_synth.gatesyn.v $@.new
	mv $@.new $@
	@grep 'SEQ-011\|FLOW-040' $(@D)/synth.log | cut -c1-200
	$(call vt_share,$(@D))

eco3-synth: $(ECO3_SYNTH)

# LAYOUT
# The base flow on the 1.6 netlist with the pins, constraints and spare cells of 1.4, and the
# settings of 1.6 (flow/eco3.tcl), which read flow/spare.tcl in turn, so that file stays among the
# stage inputs. The spare check and map read the spare plan from flow/spare.tcl.
ECO3_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(ECO3_PNR) PNR_NETLIST=$(ECO3_SYNTH) \
  PNR_SDC=$(LP_SDC) PNR_SHIFT_SDC=$(LP_SHIFT_SDC) PNR_GRADE_SETTINGS=$(ECO3_SETTINGS) \
  PNR_GRADE_INPUTS="$(SPARE_SETTINGS) $(LP_SETTINGS) $(LP_PINS)" PNR_PLACE_SOURCE=3_3_spares \
  PNR_REPORT_SPEF_DIR=$(ECO3_SIGNOFF_PARASITICS)

eco3-place: $(ECO3_SYNTH)
	@$(ECO3_MAKE) pnr-place

eco3-cts: $(ECO3_SYNTH)
	@$(ECO3_MAKE) pnr-cts

eco3-route: $(ECO3_SYNTH)
	@$(ECO3_MAKE) pnr-route

eco3-layout: $(ECO3_SYNTH)
	@$(ECO3_MAKE) layout

eco3-worst-paths:
	@$(ECO3_MAKE) worst-paths

eco3-early: eco3-place eco3-rtl
	$(SIGNOFF) run $(ECO3_CONFIG) --early $(ECO3_PNR)/3_place.def --out $(BUILD)/signoff/early_eco3

# EQUIVALENCE
# The placed netlist against the patched RTL, guided by the hints of the 1.6 synthesis. The proof
# reads a copy without the spare cells, which drive no net: with unused spares in, the ECO 2 proof
# did not end (run R23). The copy is not written if a spare is on any net but its cluster's tie net.
ECO3_EQ_DIR = $(realpath $(BUILD))/eco3/eqcheck

eco3-equivalence: eco3-place
	python3 scripts/netlist_without_spares.py $(ECO3_PNR)/3_place.v $(ECO3_DIR)/3_place.without_spares.v --used /dev/null
	$(call eq_proof,$(ECO3_DIR)/3_place.without_spares.v,$(ECO3_SRC)/files.f,$(ECO3_DIR)/synth/hints,$(ECO3_EQ_DIR))

# BENCH OF THE COPY
ECO3_BENCH = BENCH_DIR=$(ECO3_DIR)/bench BENCH_LIST=$(ECO3_SRC)/files.f BENCH_TB_DIR=$(ECO3_SRC)/tb \
  BENCH_RUNS="$(ECO_RUNS)"

eco3-bench: $(ECO3_DIR)/design.json
	@$(MAKE) --no-print-directory bench $(ECO3_BENCH)

eco3-bench-random: $(ECO3_DIR)/design.json
	@$(MAKE) --no-print-directory bench-random $(ECO3_BENCH)

eco3-xcheck: $(ECO3_DIR)/design.json
	@$(MAKE) --no-print-directory xcheck $(ECO3_BENCH)

# CAPACITY
# One burst every two core cycles: the workload and the capacity test with the core clock at the
# lanes' 1.25 ns, the capacity test once for each seed, with the bench's pass rule. The seeds cover
# DQ1 from 3 lane cycles before to 3 after DQ0, and nine of them lose bursts on the 1.5 RTL in the
# random part too.
ECO3_CAPACITY_SEEDS  ?= 2 6 13 16 34 36 42 43 46 56 63 64 127 133 134 174
ECO3_CAPACITY_PERIOD := 1.25
ECO3_CAPACITY_DIR    := $(ECO3_DIR)/bench/capacity

eco3-capacity: $(ECO3_DIR)/design.json
	@$(MAKE) --no-print-directory bench-build $(ECO3_BENCH)
	@mkdir -p $(ECO3_CAPACITY_DIR)
	@passed=0; failed=0; \
	log=$(ECO3_CAPACITY_DIR)/workload.log; \
	$(ECO3_DIR)/bench/obj/$(BENCH_TOP) +test=workload +period_ns=$(ECO3_CAPACITY_PERIOD) > $$log 2>&1; \
	status=$$?; last=$$(grep -v '^- ' $$log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  printf 'pass  workload at %s ns, %s\n' $(ECO3_CAPACITY_PERIOD) "$$(grep -m1 '^FIGURE bursts_per_kcycle' $$log)"; \
	  passed=$$((passed + 1)); \
	else \
	  printf 'FAIL  workload at %s ns  %s\n' $(ECO3_CAPACITY_PERIOD) "$$(grep -m1 'BENCH FAIL\|Error' $$log)"; \
	  failed=$$((failed + 1)); \
	fi; \
	for seed in $(ECO3_CAPACITY_SEEDS); do \
	  log=$(ECO3_CAPACITY_DIR)/seed$$seed.log; \
	  $(ECO3_DIR)/bench/obj/$(BENCH_TOP) +test=capacity +period_ns=$(ECO3_CAPACITY_PERIOD) +seed=$$seed > $$log 2>&1; \
	  status=$$?; last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'pass  capacity seed %s, %s\n' $$seed "$$(grep -m1 'lane cycles after DQ0' $$log | sed 's/.*capacity, //')"; \
	    passed=$$((passed + 1)); \
	  else \
	    printf 'FAIL  capacity seed %s  %s\n' $$seed "$$(grep -m1 'BENCH FAIL\|Error' $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "capacity: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# SIGN-OFF FAULT
# The fault patch takes the RTL hunks out of eco/eco3.patch and keeps its testbench hunks, so that
# the 1.6 bench runs on the 1.5 RTL. It is generated and committed, and must be written again
# whenever eco/eco3.patch changes. The check fails when the committed patch differs from what
# eco/eco3.patch gives.
eco3-fault:
	python3 scripts/fault_without_rtl.py $(ECO3_PATCH) $(ECO3_FAULT) --release 1.6 --base 1.5

eco3-fault-check:
	python3 scripts/fault_without_rtl.py $(ECO3_PATCH) $(ECO3_FAULT) --release 1.6 --base 1.5 --check

# SPARE CELLS
# The check runs on the placement (CI) or the final layout (own checks). No fix uses a spare yet.
ECO3_SPARE_CHECK_DEF ?= $(ECO3_PNR)/3_place.def

.PHONY: eco3-spare-check eco3-floorplan-check eco3-layout-checks eco3-scan-sim eco3-gate-check eco3-clock-depth \
        eco3-picture eco3-gate-slack handoff

eco3-spare-check:
	python3 scripts/check_spares.py --def $(ECO3_SPARE_CHECK_DEF) --settings $(SPARE_SETTINGS) --sites $(ECO3_SITES)

# FLOORPLAN
# The outline is 1.1's, and the 16-entry FIFOs raise the starting utilization to near the lower
# edge of the check's band of 54% +/- 0.25 points (53.67% in the trial layout). The check runs in
# full. The target passes when every item passes, or when the utilization item is the one failure
# and lies below the band, as for 1.3 and 1.4, and says which of the two held. The utilization with
# the spares in is printed beside it.
ECO3_BAND_LOW := 53.75

eco3-floorplan-check:
	@mkdir -p $(ECO3_REPORTS)
	@python3 scripts/check_floorplan.py --def $(ECO3_PNR)/3_place.def --start-def $(ECO3_PNR)/3_3_spares.def \
	  2>&1 | grep 'start: utilization' | sed 's/^/with spares: /'
	@python3 scripts/check_floorplan.py --def $(ECO3_PNR)/3_place.def > $(ECO3_REPORTS)/floorplan.txt 2>&1; status=$$?; \
	grep -v '^ok' $(ECO3_REPORTS)/floorplan.txt; \
	fails=$$(grep -c '^FAIL' $(ECO3_REPORTS)/floorplan.txt); \
	passes=$$(grep -c '^ok' $(ECO3_REPORTS)/floorplan.txt); \
	below=$$(awk '/^FAIL  start: utilization / { sub(/%/, "", $$4); print ($$4 < $(ECO3_BAND_LOW)) }' \
	  $(ECO3_REPORTS)/floorplan.txt); \
	if [ $$status -eq 0 ] && [ "$$fails" = 0 ] && [ "$$passes" -gt 0 ]; then \
	  echo "eco3 floorplan: pass, every item passed, the utilization within the band"; \
	elif [ $$status -ne 0 ] && [ "$$fails" = 1 ] && [ "$$below" = 1 ]; then \
	  echo "eco3 floorplan: listed miss, utilization below the band on the frozen outline; every other item passed"; \
	else \
	  echo "eco3 floorplan: FAIL, not the listed miss alone (exit $$status, $$fails failed items)"; exit 1; \
	fi

# LAYOUT CHECKS
# Clock insertion and spread, the SLVT share and the lane data sheet on sign-off's parasitics. The
# lanes are built anew, so the sheet is compared with the released data sheet of 1.4, which 1.5
# equals, and every figure that moves by more than 5 ps is listed for the run record.
eco3-layout-checks:
	@status=0; \
	$(ECO3_MAKE) layout-checks || status=1; \
	python3 scripts/compare_datasheets.py doc/lane_datasheet_1_4.rst $(ECO3_REPORTS)/lane_datasheet.rst \
	  --tolerance 5 --list-moves --report $(ECO3_REPORTS)/lane_datasheet_compare_1_4.rst || status=1; \
	exit $$status

# SCAN, CLOCK GATES AND CLOCK DEPTH
ECO3_MIN_GATES = $(shell grep -c '^  ICGx' $(ECO3_SYNTH) 2>/dev/null)

eco3-scan-sim:
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO3_PNR)/6_final.v SCAN_CHAINS=$(ECO3_PNR)/scan_chains.txt \
	  SCAN_DIR=$(BUILD)/dft/scan_eco3

eco3-gate-check:
	python3 scripts/check_gate_test_enable.py --netlist $(ECO3_PNR)/6_final.v --min-gates $(ECO3_MIN_GATES)

eco3-clock-depth:
	PNR_DIR=$(ECO3_PNR) PNR_REPORT_DEF=$(ECO3_PNR)/6_final.def $(OPENROAD) -no_splash -exit scripts/clock_depth.tcl \
	  | grep '^ROW'

eco3-gate-slack:
	PNR_DIR=$(ECO3_PNR) PNR_REPORT_DEF=$(ECO3_PNR)/6_final.def PNR_REPORT_SPEF_DIR=$(ECO3_SIGNOFF_PARASITICS) \
	  $(OPENROAD) -no_splash -exit scripts/gate_enable_slack.tcl

# PICTURE
# The placement and the routed layout by unit, with the spare cells and every cluster site marked.
eco3-picture:
	$(PYTHON_EXE) scripts/unit_picture.py $(ECO3_PNR)/3_place.def $(ECO3_PNR)/3_place.spares.png --spares $(ECO3_SITES)
	$(PYTHON_EXE) scripts/unit_picture.py $(ECO3_PNR)/6_final.def $(ECO3_PNR)/6_final.spares.png --spares $(ECO3_SITES)

# HAND-OFF VIEWS OF 1.6
# make handoff writes them to build/handoff_1.6, as for 1.4: the Liberty views timed on the SPEF of
# the open extractor that sign-off runs, held to sign-off's total, and an abstract equal to 1.1's in
# size and every pin. 1.1 kept every pin and the die of 1.0, and its database is no longer built, so
# the abstract compared with is written on its own from the 1.0 database. The views of 1.5 stay in
# build/handoff (make handoff-1.5).
ECO3_HANDOFF   := $(BUILD)/handoff_1.6
ECO3_REFERENCE := $(ECO3_DIR)/reference_1_0

$(ECO3_REFERENCE)/dcc.lef: $(PNR_DIR)/6_final.odb flow/handoff.tcl $(PNR_LIBRARY)
	@mkdir -p $(@D)/logs
	FLOW_HOME=$(FLOW_HOME) PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) \
	  PNR_TOOL_OPTIONS=$(PNR_TOOL_OPTIONS) PNR_GRADE_SETTINGS= HANDOFF_DIR=$(@D) HANDOFF_VIEW=abstract \
	  $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit -log $(@D)/logs/abstract.log flow/handoff.tcl >/dev/null \
	  || { tail -20 $(@D)/logs/abstract.log; exit 1; }
	@test -f $@

handoff: $(ECO3_REFERENCE)/dcc.lef
	python3 scripts/test_check_views_lef.py $(ECO3_REFERENCE)/dcc.lef
	@$(ECO3_MAKE) handoff-views HANDOFF_DIR=$(ECO3_HANDOFF) HANDOFF_SIGNOFF_SPEF=$(ECO3_SIGNOFF_PARASITICS)/SS.spef \
	  HANDOFF_REFERENCE_LEF=$(ECO3_REFERENCE)/dcc.lef HANDOFF_VIEWS_ON_SPEF=1
	python3 scripts/test_check_views_lanes.py $(ECO3_HANDOFF) $(ECO3_PNR)/6_final.def $(ECO3_REPORTS)/lane_datasheet.rst

# WRAP OF RECORDS_DROPPED
# The own test of ECO 2 on the 1.6 copy, whose RTL keeps the flag: the bench with
# tb/dcc_counter_load.sv, the records_lost steps alone, passing only if the wrap step ran.
ECO3_WRAP_DIR := $(ECO3_DIR)/wrap

.PHONY: eco3-wrap-test
eco3-wrap-test: $(ECO3_DIR)/design.json
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO3_WRAP_DIR) BENCH_LIST=$(ECO3_SRC)/files.f \
	  BENCH_TB_DIR=$(ECO3_SRC)/tb BENCH_RUNS=records_lost \
	  BENCH_SRC="$(ECO3_SRC)/tb/dcc_model.sv $(ECO3_SRC)/tb/dcc_tb.sv $(ECO3_SRC)/tb/dcc_counter_load.sv"
	@grep -h 'records_lost: wrap' $(ECO3_WRAP_DIR)/records_lost.log
	@grep -q 'wrap of RECORDS_DROPPED checked' $(ECO3_WRAP_DIR)/records_lost.log \
	  || { echo "wrap test: FAIL, the wrap step did not run"; exit 1; }

# RELEASE 1.5: METAL-ONLY ECO 2 ON THE ROUTED 1.4 DATABASE
# Included from tools/tools.mk. eco/eco2.patch applies after eco/eco1.patch to a copy of the released
# sources under build/eco2/src, the copy is synthesized with the 1.3 settings, and the change is made
# on the final 1.4 database with spare cells and metal alone. Rules rerun when the content of their
# inputs changes.

ECO2_DIR      := $(BUILD)/eco2
ECO2_SRC      := $(ECO2_DIR)/src
ECO2_PATCH    := eco/eco2.patch
ECO2_PNR      := $(ECO2_DIR)/pnr
ECO2_REPORTS  := $(ECO2_PNR)/reports
ECO2_SYNTH    := $(ECO2_DIR)/synth/dcc_synth.v
ECO2_START    := $(SPARE_PNR)/6_final.odb
ECO2_CONFIG   := signoff/dcc_eco2.toml
ECO2_SPARES   := eco/eco2_spares.txt

.PHONY: eco2-rtl eco2-synth eco2-gate-check eco2-gate-check-test eco2-equivalence eco2-layout eco2-bench \
        eco2-bench-random eco2-xcheck

# PATCHED COPY
$(ECO2_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCH) $(ECO2_PATCH) design.json rtl/files.f rtl/*.sv tb/*.sv sim/*.v > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_DIR)/design.json: $(ECO2_DIR)/inputs.sha256
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb sim design.json $(ECO2_SRC)/
	cd $(ECO2_SRC) && for patch in $(ECO_PATCH) $(ECO2_PATCH); do \
	  patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch >> ../patch.log || { cat ../patch.log; exit 1; }; done
	sed 's#^rtl/#$(ECO2_SRC)/rtl/#' $(ECO2_SRC)/rtl/files.f > $(ECO2_SRC)/files.f
	sed -e 's#"\(rtl\|tb\)/#"$(ECO2_SRC)/\1/#g' $(ECO2_SRC)/design.json > $@

eco2-rtl: $(ECO2_DIR)/design.json

# SYNTHESIS OF THE COPY
# The 1.3 script, constraints and test enable step. The netlist is the ECO's files.synth and the
# reference of its proof.
$(ECO2_DIR)/synth/inputs.sha256: $(ECO2_DIR)/design.json FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO2_SRC)/files.f $(shell cat $(ECO2_SRC)/files.f 2>/dev/null) $(LP_SYNTH_SDC) $(LP_SYNTH_SCRIPT) \
	  $(SYNTH_SCRIPT) tools/synth.mk scripts/gate_test_enable.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_SYNTH): $(ECO2_DIR)/synth/inputs.sha256
	rm -rf $(@D)/stages $(@D)/hints
	start=$$(date +%s); \
	gatesyn --run-record $(@D)/synth.run.json $(LP_SYNTH_SCRIPT) $(ECO2_SRC)/files.f $(LP_SYNTH_SDC) $(@D) flat \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }; \
	echo "run time $$(( $$(date +%s) - start )) s" >> $(@D)/synth.log
	mv $(@D)/dcc_synth.v $(@D)/dcc_synth.gatesyn.v
	python3 scripts/gate_test_enable.py $(@D)/dcc_synth.gatesyn.v $@.new
	mv $@.new $@

eco2-synth: $(ECO2_SYNTH)

# GATE PLAN
# The gate list of the edit script against the function of the patched RTL, for every input
# state, before any layout run.
eco2-gate-check: $(ECO2_DIR)/design.json
	python3 scripts/check_eco2_gates.py --edit eco/eco2_edit.tcl --rtl $(ECO2_SRC)/rtl/dcc_regs.sv --base-rtl rtl/dcc_regs.sv

eco2-gate-check-test: $(ECO2_DIR)/design.json
	python3 scripts/check_eco2_gates.py --edit eco/eco2_edit.tcl --rtl $(ECO2_SRC)/rtl/dcc_regs.sv --base-rtl rtl/dcc_regs.sv --self-test

# LAYOUT
# The stages run in the router with the settings of 1.4, on a folder of their own.
ECO2_ENV = FLOW_HOME=$(FLOW_HOME) PNR_DIR=$(ECO2_PNR) PNR_NETLIST=$(LP_SYNTH) PNR_SDC=$(LP_SDC) \
  PNR_TOOL_OPTIONS=$(PNR_TOOL_OPTIONS) PNR_GRADE_SETTINGS=$(SPARE_SETTINGS)
ECO2_RUN = $(ECO2_ENV) $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit -log $(ECO2_PNR)/logs/$(1).log
ECO2_LIBRARY := flow/settings.tcl flow/setup.tcl $(PNR_TOOL_OPTIONS) $(SPARE_SETTINGS) $(LP_SETTINGS) $(LP_PINS)

define eco2_stamp
	@mkdir -p $(ECO2_PNR)/logs
	@{ $(LAYPNR) -version; echo $(PNR_THREADS); sha256sum $(filter-out FORCE,$^); } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

$(ECO2_PNR)/9_1_eco2_edit.stamp: $(ECO2_LIBRARY) eco/eco2_edit.tcl $(ECO2_START) $(LP_SDC) FORCE
	$(eco2_stamp)

$(ECO2_PNR)/9_1_eco2_edit.odb: $(ECO2_PNR)/9_1_eco2_edit.stamp
	@rm -f $@
	@echo "eco2: 9_1_eco2_edit"
	@ECO_START=$(ECO2_START) PNR_STAGE=9_1_eco2_edit $(call ECO2_RUN,9_1_eco2_edit) eco/eco2_edit.tcl >/dev/null \
	  || { tail -20 $(ECO2_PNR)/logs/9_1_eco2_edit.log; exit 1; }
	@grep '^ECO 2:' $(ECO2_PNR)/logs/9_1_eco2_edit.log

$(ECO2_PNR)/9_1_eco2_edit.v: $(ECO2_PNR)/9_1_eco2_edit.odb
	@test -f $@

# EQUIVALENCE BEFORE ROUTING
# The edited netlist against the patched RTL, guided by the hints of the patched synthesis, before
# the router runs. The proof reads a copy without the spare cells that no fix uses, which drive no
# net, and in which the spare flip-flop takes the instance name that synthesis gives the register
# that it holds, so that the proof pairs the two by name. The copy of the first gate plan, whose
# flip-flop held the complement, had no such name and ended undecided after 1,068 s (run R23).
# scripts/netlist_without_spares.py stops if a dropped cell is on any net but its cluster's tie net.
ECO2_EQ_DIR = $(realpath $(BUILD))/eco2/eqcheck
ECO2_RENAME := spare_016_dff_0=u_regs.records_lost_q$$_SDFFE_PP0P_

$(ECO2_DIR)/9_1_eco2_edit.used.v: $(ECO2_PNR)/9_1_eco2_edit.v $(ECO2_SPARES) scripts/netlist_without_spares.py
	python3 scripts/netlist_without_spares.py $< $@ --used $(ECO2_SPARES) --rename '$(ECO2_RENAME)'

$(ECO2_DIR)/eqcheck.pass: $(ECO2_DIR)/9_1_eco2_edit.used.v $(ECO2_SYNTH)
	@rm -f $@
	$(call eq_proof,$(ECO2_DIR)/9_1_eco2_edit.used.v,$(ECO2_SRC)/files.f,$(ECO2_DIR)/synth/hints,$(ECO2_EQ_DIR))
	@touch $@

# The copy is seen to fail on a netlist in which an unlisted spare drives a design net.
.PHONY: eco2-proof-copy-test
eco2-proof-copy-test: $(ECO2_PNR)/9_1_eco2_edit.v
	@mkdir -p $(ECO2_REPORTS)
	sed 's/\(spare_017_inv_0 (\.A(\)spare_017_tie_lo)/\1_00883_)/' $< > $(ECO2_REPORTS)/proof_copy_bad.v
	@grep -q 'spare_017_inv_0 (.A(_00883_)' $(ECO2_REPORTS)/proof_copy_bad.v || { echo "proof copy test: no bad copy made"; exit 1; }
	@if python3 scripts/netlist_without_spares.py $(ECO2_REPORTS)/proof_copy_bad.v $(ECO2_REPORTS)/proof_copy_bad.used.v \
	  --used $(ECO2_SPARES); then echo "proof copy test: FAIL, a connected unlisted spare was dropped"; exit 1; \
	else echo "proof copy test: pass, the connected unlisted spare stopped the copy"; fi

eco2-equivalence: $(ECO2_DIR)/eqcheck.pass

$(ECO2_PNR)/9_2_eco2_route.stamp: $(ECO2_LIBRARY) eco/eco2_route.tcl eco/eco2_func.sdc $(ECO2_PNR)/9_1_eco2_edit.odb $(LP_SDC) \
  $(ECO2_DIR)/eqcheck.pass FORCE
	$(eco2_stamp)

$(ECO2_PNR)/9_2_eco2_route.odb: $(ECO2_PNR)/9_2_eco2_route.stamp
	@rm -f $@
	@echo "eco2: 9_2_eco2_route"
	@FLOW_STEP=9_1_eco2_edit PNR_STAGE=9_2_eco2_route $(call ECO2_RUN,9_2_eco2_route) eco/eco2_route.tcl >/dev/null \
	  || { tail -20 $(ECO2_PNR)/logs/9_2_eco2_route.log; exit 1; }
	@grep '^ECO 2:' $(ECO2_PNR)/logs/9_2_eco2_route.log

# FINAL AND GDS
$(ECO2_PNR)/6_final.stamp: $(ECO2_LIBRARY) flow/final.tcl $(ECO2_PNR)/9_2_eco2_route.odb FORCE
	$(eco2_stamp)

$(ECO2_PNR)/6_final.odb: $(ECO2_PNR)/6_final.stamp
	@rm -f $@
	@echo "eco2: 6_final"
	@FLOW_STEP=9_2_eco2_route PNR_STAGE=6_final $(call ECO2_RUN,6_final) flow/final.tcl >/dev/null \
	  || { tail -20 $(ECO2_PNR)/logs/6_final.log; exit 1; }

$(ECO2_PNR)/6_final.def $(ECO2_PNR)/6_final.v: $(ECO2_PNR)/6_final.odb
	@test -f $@

$(ECO2_PNR)/6_final.gds: $(ECO2_PNR)/6_final.def scripts/def_to_gds.py flow/settings.tcl
	@echo "eco2: 6_final.gds"
	@$(KLAYOUT) -zz -r scripts/def_to_gds.py -rd def=$< -rd gds=$@ >$(ECO2_PNR)/logs/6_final.gds.log 2>&1 || \
	  { tail -5 $(ECO2_PNR)/logs/6_final.gds.log; exit 1; }

eco2-layout: $(ECO2_PNR)/6_final.def $(ECO2_PNR)/6_final.gds

# BENCH OF THE COPY
ECO2_BENCH = BENCH_DIR=$(ECO2_DIR)/bench BENCH_LIST=$(ECO2_SRC)/files.f BENCH_TB_DIR=$(ECO2_SRC)/tb \
  BENCH_RUNS="$(ECO_RUNS)"

eco2-bench: $(ECO2_DIR)/design.json
	@$(MAKE) --no-print-directory bench $(ECO2_BENCH)

eco2-bench-random: $(ECO2_DIR)/design.json
	@$(MAKE) --no-print-directory bench-random $(ECO2_BENCH)

eco2-xcheck: $(ECO2_DIR)/design.json
	@$(MAKE) --no-print-directory xcheck $(ECO2_BENCH)

# SPARES OF 1.5
# The spare check accepts the listed spares as connected and every other spare as in 1.4; the map
# of 1.5 marks them and is written from the final DEF.
.PHONY: eco2-spare-check eco2-spare-map eco2-spare-map-check eco2-scan-sim eco2-gate-enable-check \
        eco2-layout-checks eco2-picture eco2-clock-leaf handoff-1.5

eco2-spare-check: $(ECO2_PNR)/6_final.def
	python3 scripts/check_spares.py --def $< --settings $(SPARE_SETTINGS) --sites $(SPARE_SITES) --used $(ECO2_SPARES)

eco2-spare-map: $(ECO2_PNR)/6_final.def
	python3 scripts/spare_map.py --def $< --settings $(SPARE_SETTINGS) --sites $(SPARE_SITES) --used $(ECO2_SPARES) \
	  --release 1.5 --source $< -o doc/spare_map_1_5.rst

eco2-spare-map-check: $(ECO2_PNR)/6_final.def
	@mkdir -p $(ECO2_REPORTS)
	python3 scripts/spare_map.py --def $< --settings $(SPARE_SETTINGS) --sites $(SPARE_SITES) --used $(ECO2_SPARES) \
	  --release 1.5 --source $< -o $(ECO2_REPORTS)/spare_map_1_5.rst
	diff -u doc/spare_map_1_5.rst $(ECO2_REPORTS)/spare_map_1_5.rst

# The 1.5 form of the map is seen to fail on a copy with a register row removed, and the map is not
# written when a used spare is still tied or a connected one is not listed.
.PHONY: eco2-spare-map-test
eco2-spare-map-test: $(SPARE_PNR)/6_final.def
	python3 scripts/test_spare_map.py --def $< --settings $(SPARE_SETTINGS) --sites $(SPARE_SITES) \
	  --work $(ECO2_REPORTS)/spare_map_test

# SCAN AND CLOCK GATES
eco2-scan-sim:
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO2_PNR)/6_final.v SCAN_CHAINS=$(SPARE_PNR)/scan_chains.txt \
	  SCAN_DIR=$(BUILD)/dft/scan_eco2

eco2-gate-enable-check:
	python3 scripts/check_gate_test_enable.py --netlist $(ECO2_PNR)/6_final.v --min-gates $(LP_MIN_GATES)

# LAYOUT CHECKS
# Clock insertion and spread, the SLVT share and the lane data sheet on sign-off's parasitics, as
# for 1.4. The lanes are untouched, so a lane figure that moves by more than 1 ps against 1.4 is a
# finding.
ECO2_SIGNOFF_PARASITICS := $(BUILD)/signoff/dcc_eco2/parasitics
ECO2_REPORT_ENV = $(ECO2_ENV) PNR_REPORT_SPEF_DIR=$(ECO2_SIGNOFF_PARASITICS)

$(ECO2_REPORTS)/lane_datasheet.rst: $(ECO2_PNR)/6_final.def scripts/lane_datasheet.tcl scripts/timing_session.tcl \
  $(LP_SDC) flow/settings.tcl $(ECO2_SIGNOFF_PARASITICS)/SS.spef $(ECO2_SIGNOFF_PARASITICS)/FF.spef
	@mkdir -p $(ECO2_REPORTS)
	@rm -f $@
	$(ECO2_REPORT_ENV) PNR_REPORT_DEF=$< $(OPENROAD) -no_splash -exit scripts/lane_datasheet.tcl \
	  >$(ECO2_REPORTS)/lane_datasheet.log 2>&1 || { tail -n 20 $(ECO2_REPORTS)/lane_datasheet.log; exit 1; }
	@test -f $@

eco2-layout-checks: $(ECO2_PNR)/6_final.def $(ECO2_REPORTS)/lane_datasheet.rst $(SPARE_REPORTS)/lane_datasheet.rst
	@status=0; \
	$(ECO2_REPORT_ENV) PNR_REPORT_DEF=$< $(OPENROAD) -no_splash -exit scripts/clock_report.tcl \
	  >$(ECO2_REPORTS)/clock_report.log 2>&1 || status=1; \
	tail -n 20 $(ECO2_REPORTS)/clock_report.log; \
	python3 scripts/slvt_share.py $< || status=1; \
	tail -n 4 $(ECO2_REPORTS)/lane_datasheet.log; \
	python3 scripts/compare_datasheets.py $(SPARE_REPORTS)/lane_datasheet.rst $(ECO2_REPORTS)/lane_datasheet.rst \
	  --tolerance 1 --list-moves --report $(ECO2_REPORTS)/lane_datasheet_compare_spare.rst || status=1; \
	exit $$status

# The arrivals at the clock leaf of the spare flip-flop in 1.4 and 1.5, on each sign-off's
# parasitics.
eco2-clock-leaf: $(ECO2_PNR)/6_final.def
	@mkdir -p $(ECO2_REPORTS)
	for build in spare:$(SPARE_PNR):$(SPARE_SIGNOFF_PARASITICS) eco2:$(ECO2_PNR):$(ECO2_SIGNOFF_PARASITICS); do \
	  IFS=: read name folder spef <<< "$$build"; \
	  $(ECO2_ENV) PNR_DIR=$$folder PNR_REPORT_DEF=$$folder/6_final.def PNR_REPORT_SPEF_DIR=$$spef \
	    ECO2_LEAF=clknet_leaf_364__12673_ $(OPENROAD) -no_splash -exit scripts/leaf_arrivals.tcl \
	    > $(ECO2_REPORTS)/leaf_$$name.log 2>&1 || { tail -5 $(ECO2_REPORTS)/leaf_$$name.log; exit 1; }; \
	  grep '^LEAF' $(ECO2_REPORTS)/leaf_$$name.log | sed "s/^/$$name /"; \
	done

# The clock gating checks at the gate enables by corner on sign-off's parasitics, as for 1.4. The
# change touches no gate and no enable.
.PHONY: eco2-gate-slack
eco2-gate-slack: $(ECO2_PNR)/6_final.def
	$(ECO2_REPORT_ENV) PNR_REPORT_DEF=$< $(OPENROAD) -no_splash -exit scripts/gate_enable_slack.tcl

# PICTURE
# The cluster and the nets of the change in 1.4 and 1.5, and the whole routed block.
eco2-picture: $(SPARE_PNR)/6_final.def $(ECO2_PNR)/6_final.def
	$(PYTHON_EXE) scripts/eco_picture.py $^ $(ECO2_PNR)/eco2_zoom.png --prefix spare_016_ --margin 50 --before-label 1.4 --after-label 1.5
	QT_QPA_PLATFORM=offscreen PNR_PICTURE_DEF=$(ECO2_PNR)/6_final.def PNR_PICTURE=$(ECO2_PNR)/6_final.png \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl >$(ECO2_PNR)/logs/6_final.picture.log 2>&1

# HAND-OFF VIEWS OF 1.5
# make handoff-1.5 writes them to build/handoff as for 1.4: the abstract equal to 1.1's in size and every
# pin, the SPEF from the open extractor that sign-off runs, held to sign-off's total, and the
# Liberty views timed on it. The functional SDC of the views takes the 1.5 crossing bound. The 1.1
# abstract that the check compares with is written on its own from the 1.1 database, so that the
# hand-off needs no sign-off of 1.1.
ECO2_HANDOFF   := $(BUILD)/handoff
ECO2_REFERENCE := $(ECO2_DIR)/reference_1_1

$(ECO2_REFERENCE)/dcc.lef: $(ECO_PNR)/6_final.odb flow/handoff.tcl $(PNR_LIBRARY)
	@mkdir -p $(@D)/logs
	FLOW_HOME=$(FLOW_HOME) PNR_DIR=$(ECO_PNR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) \
	  PNR_TOOL_OPTIONS=$(PNR_TOOL_OPTIONS) PNR_GRADE_SETTINGS= HANDOFF_DIR=$(@D) HANDOFF_VIEW=abstract \
	  $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit -log $(@D)/logs/abstract.log flow/handoff.tcl >/dev/null \
	  || { tail -20 $(@D)/logs/abstract.log; exit 1; }
	@test -f $@
ECO2_HANDOFF_RUN = $(ECO2_ENV) HANDOFF_DIR=$(ECO2_HANDOFF) HANDOFF_VIEW=$(1) $(LAYPNR) -threads $(PNR_THREADS) \
  -no_splash -exit -log $(ECO2_HANDOFF)/logs/$(1).log flow/handoff.tcl >/dev/null || \
  { tail -20 $(ECO2_HANDOFF)/logs/$(1).log; exit 1; }
ECO2_SIGNOFF_SPEF := $(ECO2_SIGNOFF_PARASITICS)/SS.spef

$(ECO2_HANDOFF)/views.stamp: $(ECO2_LIBRARY) flow/handoff.tcl scripts/check_views.py scripts/handoff_spef.tcl \
  scripts/compare_spef.py $(ECO2_PNR)/6_final.odb $(ECO2_PNR)/6_final.def $(ECO2_PNR)/6_final.gds $(LP_SDC) \
  eco/eco2_func.sdc $(LP_SHIFT_SDC) $(ECO2_REPORTS)/lane_datasheet.rst $(ECO2_REFERENCE)/dcc.lef FORCE
	@mkdir -p $(ECO2_HANDOFF)
	@{ $(LAYPNR) -version; sha256sum $(filter-out FORCE,$^); } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO2_HANDOFF)/views.done: $(ECO2_HANDOFF)/views.stamp
	@rm -f $@
	@mkdir -p $(ECO2_HANDOFF)/logs
	@echo "hand-off: views of 1.5"
	cp $(ECO2_PNR)/6_final.gds $(ECO2_HANDOFF)/dcc.gds
	cat $(LP_SDC) eco/eco2_func.sdc > $(ECO2_HANDOFF)/dcc_func.sdc
	cp $(LP_SHIFT_SDC) $(ECO2_HANDOFF)/dcc_shift.sdc
	grep -v '^set_driving_cell' $(ECO2_HANDOFF)/dcc_func.sdc >$(ECO2_HANDOFF)/view.sdc
	@$(call ECO2_HANDOFF_RUN,abstract)
	mv $(ECO2_HANDOFF)/dcc.spef $(ECO2_HANDOFF)/logs/views.spef
	SPEF_DEF=$(ECO2_PNR)/6_final.def SPEF_OUT=$(ECO2_HANDOFF)/dcc.spef $(OPENROAD) -threads $(PNR_THREADS) \
	  -no_splash -exit scripts/handoff_spef.tcl >$(ECO2_HANDOFF)/logs/spef.log 2>&1 \
	  || { tail -20 $(ECO2_HANDOFF)/logs/spef.log; exit 1; }
	@test -f $(ECO2_SIGNOFF_SPEF) || { echo "hand-off: no sign-off SPEF at $(ECO2_SIGNOFF_SPEF) to compare with"; exit 1; }
	python3 scripts/compare_spef.py $(ECO2_SIGNOFF_SPEF) $(ECO2_HANDOFF)/dcc.spef
	@$(foreach view,$(HANDOFF_VIEWS),$(call ECO2_HANDOFF_RUN,$(view));)
	python3 scripts/check_views.py $(ECO2_HANDOFF) $(ECO2_PNR)/6_final.def --datasheet $(ECO2_REPORTS)/lane_datasheet.rst \
	  --reference-lef $(ECO2_REFERENCE)/dcc.lef
	@touch $@

handoff-1.5: $(ECO2_REFERENCE)/dcc.lef $(ECO2_HANDOFF)/views.done
	python3 scripts/test_check_views_lef.py $(ECO2_REFERENCE)/dcc.lef
	python3 scripts/test_check_views_lanes.py $(ECO2_HANDOFF) $(ECO2_PNR)/6_final.def $(ECO2_REPORTS)/lane_datasheet.rst

# WRAP OF RECORDS_DROPPED
# Sign-off's bench may not reach inside the design, so it leaves the wrap step out. This own test
# builds the bench with tb/dcc_counter_load.sv, which loads the counter near its wrap, and runs the
# records_lost steps alone; it passes only if the wrap step ran.
ECO2_WRAP_DIR := $(ECO2_DIR)/wrap

.PHONY: eco2-wrap-test
eco2-wrap-test: $(ECO2_DIR)/design.json
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO2_WRAP_DIR) BENCH_LIST=$(ECO2_SRC)/files.f \
	  BENCH_TB_DIR=$(ECO2_SRC)/tb BENCH_RUNS=records_lost \
	  BENCH_SRC="$(ECO2_SRC)/tb/dcc_model.sv $(ECO2_SRC)/tb/dcc_tb.sv $(ECO2_SRC)/tb/dcc_counter_load.sv"
	@grep -h 'records_lost: wrap' $(ECO2_WRAP_DIR)/records_lost.log
	@grep -q 'wrap of RECORDS_DROPPED checked' $(ECO2_WRAP_DIR)/records_lost.log \
	  || { echo "wrap test: FAIL, the wrap step did not run"; exit 1; }

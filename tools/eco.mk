# ECO 1 (RELEASE 1.1)
# Included from tools/tools.mk. The patch in eco/ is applied to a copy of the released sources
# under build/, the copy is synthesized on its own, and the change is made on the routed 1.0
# database. Rules rerun when the content of their inputs changes.

ECO_DIR   := $(BUILD)/eco1
ECO_SRC   := $(ECO_DIR)/src
ECO_PATCH := eco/eco1.patch
ECO_PNR   := $(ECO_DIR)/pnr
ECO_SYNTH := $(ECO_DIR)/synth/dcc_synth.v
ECO_START := $(PNR_DIR)/6_final.odb
ECO_RUNS  := $(BENCH_RUNS)

.PHONY: eco1-rtl eco1-synth eco1-equivalence eco1-layout eco1-bench eco1-bench-random eco1-xcheck

# PATCHED COPY
# design.json of the copy names the copy's files, so that sign-off reads them.
$(ECO_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCH) design.json rtl/files.f rtl/*.sv tb/*.sv sim/*.v > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/design.json: $(ECO_DIR)/inputs.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb sim design.json $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH) > ../patch.log \
	  || { cat ../patch.log; exit 1; }
	sed 's#^rtl/#$(ECO_SRC)/rtl/#' $(ECO_SRC)/rtl/files.f > $(ECO_SRC)/files.f
	sed -e 's#"\(rtl\|tb\)/#"$(ECO_SRC)/\1/#g' $(ECO_SRC)/design.json > $@

eco1-rtl: $(ECO_DIR)/design.json

# SYNTHESIS OF THE COPY
# The same script and constraints as the 1.0 netlist. It is the reference of the ECO's proofs.
$(ECO_SYNTH): $(ECO_DIR)/design.json $(SYNTH_SCRIPT) $(SYNTH_SDC)
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	start=$$(date +%s); \
	gatesyn --run-record $(@D)/synth.run.json $(SYNTH_SCRIPT) $(ECO_SRC)/files.f $(SYNTH_SDC) $(@D) flat \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }; \
	echo "run time $$(( $$(date +%s) - start )) s" >> $(@D)/synth.log

eco1-synth: $(ECO_SYNTH)

# LAYOUT
# Stage stamps hold the tool version and the sums of every input, as in the 1.0 flow.
ECO_ENV = FLOW_HOME=$(FLOW_HOME) PNR_DIR=$(ECO_PNR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) \
  PNR_TOOL_OPTIONS=$(PNR_TOOL_OPTIONS)
ECO_RUN = $(ECO_ENV) $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit -log $(ECO_PNR)/logs/$(1).log

define eco_stamp
	@mkdir -p $(ECO_PNR)/logs
	@{ $(LAYPNR) -version; echo $(PNR_THREADS); sha256sum $(filter-out FORCE,$^); } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

$(ECO_PNR)/8_1_eco1_edit.stamp: $(PNR_LIBRARY) eco/eco1_edit.tcl $(ECO_START) $(PNR_SDC) FORCE
	$(eco_stamp)

$(ECO_PNR)/8_1_eco1_edit.odb: $(ECO_PNR)/8_1_eco1_edit.stamp
	@rm -f $@
	@echo "eco: 8_1_eco1_edit"
	@ECO_START=$(ECO_START) PNR_STAGE=8_1_eco1_edit $(call ECO_RUN,8_1_eco1_edit) eco/eco1_edit.tcl >/dev/null \
	  || { tail -20 $(ECO_PNR)/logs/8_1_eco1_edit.log; exit 1; }
	@grep '^ECO 1:' $(ECO_PNR)/logs/8_1_eco1_edit.log | head -4

$(ECO_PNR)/8_1_eco1_edit.v: $(ECO_PNR)/8_1_eco1_edit.odb
	@test -f $@

# EQUIVALENCE BEFORE ROUTING
# The edited netlist is proved against the patched RTL, guided by the copy's synthesis, before
# the router runs, so that a wrong connection stops the ECO in minutes.
ECO_EQ_DIR = $(realpath $(BUILD))/eco1/eqcheck

$(ECO_DIR)/eqcheck.pass: $(ECO_PNR)/8_1_eco1_edit.v $(ECO_SYNTH)
	@rm -f $@
	$(call eq_proof,$(ECO_PNR)/8_1_eco1_edit.v,$(ECO_SRC)/files.f,$(ECO_DIR)/synth/stages,$(ECO_EQ_DIR))
	@touch $@

eco1-equivalence: $(ECO_DIR)/eqcheck.pass

$(ECO_PNR)/8_2_eco1_route.stamp: $(PNR_LIBRARY) eco/eco1_route.tcl $(ECO_PNR)/8_1_eco1_edit.odb $(PNR_SDC) \
  $(ECO_DIR)/eqcheck.pass FORCE
	$(eco_stamp)

$(ECO_PNR)/8_2_eco1_route.odb: $(ECO_PNR)/8_2_eco1_route.stamp
	@rm -f $@
	@echo "eco: 8_2_eco1_route"
	@FLOW_STEP=8_1_eco1_edit PNR_STAGE=8_2_eco1_route $(call ECO_RUN,8_2_eco1_route) eco/eco1_route.tcl >/dev/null \
	  || { tail -20 $(ECO_PNR)/logs/8_2_eco1_route.log; exit 1; }
	@grep '^ECO 1:' $(ECO_PNR)/logs/8_2_eco1_route.log

# FINAL AND GDS
# The final stage and the GDS merge of the 1.0 flow, on the ECO's folder.
$(ECO_PNR)/6_final.stamp: $(PNR_LIBRARY) flow/final.tcl $(ECO_PNR)/8_2_eco1_route.odb FORCE
	$(eco_stamp)

$(ECO_PNR)/6_final.odb: $(ECO_PNR)/6_final.stamp
	@rm -f $@
	@echo "eco: 6_final"
	@FLOW_STEP=8_2_eco1_route PNR_STAGE=6_final $(call ECO_RUN,6_final) flow/final.tcl >/dev/null \
	  || { tail -20 $(ECO_PNR)/logs/6_final.log; exit 1; }

$(ECO_PNR)/6_final.def $(ECO_PNR)/6_final.v: $(ECO_PNR)/6_final.odb
	@test -f $@

$(ECO_PNR)/6_final.gds: $(ECO_PNR)/6_final.def scripts/def_to_gds.py flow/settings.tcl
	@echo "eco: 6_final.gds"
	@$(KLAYOUT) -zz -r scripts/def_to_gds.py -rd def=$< -rd gds=$@ >$(ECO_PNR)/logs/6_final.gds.log 2>&1 || \
	  { tail -5 $(ECO_PNR)/logs/6_final.gds.log; exit 1; }

eco1-layout: $(ECO_PNR)/6_final.def $(ECO_PNR)/6_final.gds

# BENCH OF THE COPY
ECO_BENCH = BENCH_DIR=$(ECO_DIR)/bench BENCH_LIST=$(ECO_SRC)/files.f BENCH_TB_DIR=$(ECO_SRC)/tb \
  BENCH_RUNS="$(ECO_RUNS)"

eco1-bench: $(ECO_DIR)/design.json
	@$(MAKE) --no-print-directory bench $(ECO_BENCH)

eco1-bench-random: $(ECO_DIR)/design.json
	@$(MAKE) --no-print-directory bench-random $(ECO_BENCH)

eco1-xcheck: $(ECO_DIR)/design.json
	@$(MAKE) --no-print-directory xcheck $(ECO_BENCH)

# LANE DATA SHEET OF 1.1
# Measured on the ECO database as on 1.0's, and compared with 1.0's sheet: the lanes are untouched,
# so a figure that moves by more than 1 ps is a finding.
ECO_REPORTS := $(ECO_PNR)/reports

$(ECO_REPORTS)/lane_datasheet.rst: $(ECO_PNR)/6_final.def scripts/lane_datasheet.tcl scripts/timing_session.tcl \
  $(PNR_SDC) flow/settings.tcl
	@mkdir -p $(ECO_REPORTS)
	@rm -f $@
	PNR_DIR=$(ECO_PNR) PNR_REPORT_DEF=$< $(OPENROAD) -no_splash -exit scripts/lane_datasheet.tcl \
	  >$(ECO_REPORTS)/lane_datasheet.log 2>&1 || { tail -n 20 $(ECO_REPORTS)/lane_datasheet.log; exit 1; }
	@test -f $@

$(ECO_REPORTS)/lane_datasheet_compare.rst: $(PNR_REPORTS)/lane_datasheet.rst $(ECO_REPORTS)/lane_datasheet.rst \
  scripts/compare_datasheets.py
	python3 scripts/compare_datasheets.py $(PNR_REPORTS)/lane_datasheet.rst $(ECO_REPORTS)/lane_datasheet.rst \
	  --report $@.new && mv $@.new $@

# HAND-OFF VIEWS OF 1.1
# make handoff-1.1 writes them to build/handoff_1.1, from the ECO database, as for 1.0 except
# the SPEF. The router's extraction counts the cells' pin shapes and the SRAMs' obstructions under
# every wire and read 8.5% more capacitance than sign-off's extraction of the same layout, with no
# setting that turns that off. The SPEF that is handed off is therefore written by the open
# extractor that sign-off runs, from the final DEF, and must hold sign-off's total within 2%. The
# Liberty views are timed as in 1.0, on the router's own SPEF: on sign-off's parasitics the
# router's delay calculation read 4.4 ps more hold than sign-off's timer at a lane pin
# (dq0_dmi[7], FF), beyond the view check's 4.0 ps.
ECO_HANDOFF := $(BUILD)/handoff_1.1
ECO_HANDOFF_RUN = PNR_DIR=$(ECO_PNR) HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_VIEW=$(1) $(LAYPNR) -threads $(PNR_THREADS) \
  -no_splash -exit -log $(ECO_HANDOFF)/logs/$(1).log flow/handoff.tcl >/dev/null || \
  { tail -20 $(ECO_HANDOFF)/logs/$(1).log; exit 1; }
ECO_SIGNOFF_SPEF := $(BUILD)/signoff/dcc_eco1/parasitics/SS.spef

.PHONY: handoff-1.1
$(ECO_HANDOFF)/views.stamp: $(PNR_LIBRARY) flow/handoff.tcl scripts/check_views.py scripts/handoff_spef.tcl \
  scripts/compare_spef.py $(ECO_PNR)/6_final.odb $(ECO_PNR)/6_final.def $(ECO_PNR)/6_final.gds $(PNR_SDC) \
  $(PNR_SHIFT_SDC) $(ECO_REPORTS)/lane_datasheet.rst FORCE
	@mkdir -p $(ECO_HANDOFF)
	@{ $(LAYPNR) -version; sha256sum $(filter-out FORCE,$^); } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_HANDOFF)/views.done: $(ECO_HANDOFF)/views.stamp
	@rm -f $@
	@mkdir -p $(ECO_HANDOFF)/logs
	@echo "hand-off: views of 1.1"
	cp $(ECO_PNR)/6_final.gds $(ECO_HANDOFF)/dcc.gds
	cp $(PNR_SDC) $(PNR_SHIFT_SDC) $(ECO_HANDOFF)/
	grep -v '^set_driving_cell' $(PNR_SDC) >$(ECO_HANDOFF)/view.sdc
	@$(call ECO_HANDOFF_RUN,abstract)
	@$(foreach view,$(HANDOFF_VIEWS),$(call ECO_HANDOFF_RUN,$(view));)
	mv $(ECO_HANDOFF)/dcc.spef $(ECO_HANDOFF)/logs/views.spef
	SPEF_DEF=$(ECO_PNR)/6_final.def SPEF_OUT=$(ECO_HANDOFF)/dcc.spef $(OPENROAD) -threads $(PNR_THREADS) \
	  -no_splash -exit scripts/handoff_spef.tcl >$(ECO_HANDOFF)/logs/spef.log 2>&1 \
	  || { tail -20 $(ECO_HANDOFF)/logs/spef.log; exit 1; }
	@if [ -f $(ECO_SIGNOFF_SPEF) ]; then python3 scripts/compare_spef.py $(ECO_SIGNOFF_SPEF) $(ECO_HANDOFF)/dcc.spef; \
	  else echo "hand-off: no sign-off SPEF at $(ECO_SIGNOFF_SPEF) to compare with"; exit 1; fi
	python3 scripts/check_views.py $(ECO_HANDOFF) $(ECO_PNR)/6_final.def --datasheet $(ECO_REPORTS)/lane_datasheet.rst
	@touch $@

handoff-1.1: $(ECO_HANDOFF)/views.done

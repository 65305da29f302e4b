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
ECO_RUNS  := $(BENCH_RUNS) apb_decode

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

# LAYOUT TOOLS
LAYPNR      ?= laypnr
OPENROAD    ?= openroad
KLAYOUT     ?= klayout
FLOW_HOME   ?= /opt/orfs/flow
PNR_THREADS := 8

# LAYOUT INPUTS
PNR_DIR     ?= build/pnr
PNR_NETLIST ?= build/synth/dcc_synth.v
PNR_SDC     ?= constraints/dcc_func.sdc
PNR_SHIFT_SDC ?= constraints/dcc_shift.sdc
export FLOW_HOME PNR_DIR PNR_NETLIST PNR_SDC

# Options of the router's own, beyond OpenROAD's, that the flow adds to its
# commands.
PNR_TOOL_OPTIONS := tools/pnr_options.tcl
export PNR_TOOL_OPTIONS

# 6_final takes the second ECO round's database, or with PNR_ECO=0 the routing's.
PNR_ECO ?= 1
PNR_FINAL_SOURCE := $(if $(filter 1,$(PNR_ECO)),7_eco_2,5_route)

# Detailed placement starts from the scan stitch, or where a build inserts
# spare cells, from that stage.
PNR_PLACE_SOURCE ?= 3_2_scan_stitch

# A speed grade names its settings file and the files that it reads (the pin
# file); the base grade names none.
PNR_GRADE_SETTINGS ?=
PNR_GRADE_INPUTS   ?=
export PNR_GRADE_SETTINGS

PNR_LIBRARY := flow/settings.tcl flow/setup.tcl $(PNR_TOOL_OPTIONS) $(PNR_GRADE_SETTINGS) $(PNR_GRADE_INPUTS)
PNR_RUN      = $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit -log $(PNR_DIR)/logs/$(1).log

.DELETE_ON_ERROR:
.PHONY: pnr-floorplan pnr-place pnr-cts pnr-route pnr-final pnr-eco pnr-picture pnr-clean pnr-force
.PHONY: layout layout-checks

# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp holds one hash of the tool version, the settings that make passes and
# every input file, and is rewritten only when that hash changes.
define pnr_stamp
	@mkdir -p $(PNR_DIR)/logs
	@{ $(LAYPNR) -version; echo $(PNR_THREADS) $(PNR_NETLIST) $(PNR_SDC); \
	  sha256sum $(filter-out pnr-force,$^); } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# stage name, script, step, inputs
define pnr_stage
$(PNR_DIR)/$(1).stamp: $(PNR_LIBRARY) flow/$(2).tcl $(4) $(PNR_SDC) pnr-force
	$$(pnr_stamp)

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).stamp
	@rm -f $$@
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	FLOW_STEP=$(3) PNR_STAGE=$(1) $$(call PNR_RUN,$(1)) flow/$(2).tcl >/dev/null || \
	  { tail -20 $(PNR_DIR)/logs/$(1).log; exit 1; }; \
	echo "layout: $(1) took $$$$(( $$$$(date +%s) - start )) s" | tee $(PNR_DIR)/logs/$(1).time

$(PNR_DIR)/$(1).def: $(PNR_DIR)/$(1).odb
	@test -f $$@
endef

# STAGES
$(eval $(call pnr_stage,1_floorplan,floorplan,,flow/pdn.tcl $(PNR_NETLIST)))
$(eval $(call pnr_stage,2_scan_swap,scan,swap,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call pnr_stage,3_1_global_place,place,global,$(PNR_DIR)/2_scan_swap.odb))
$(eval $(call pnr_stage,3_2_scan_stitch,scan,stitch,$(PNR_DIR)/3_1_global_place.odb))
$(eval $(call pnr_stage,3_3_spares,insert_spares,,$(PNR_DIR)/3_2_scan_stitch.odb))
$(eval $(call pnr_stage,3_place,place,detail,$(PNR_DIR)/$(PNR_PLACE_SOURCE).odb flow/place_checks.tcl))
$(eval $(call pnr_stage,4_cts,cts,,$(PNR_DIR)/3_place.odb $(PNR_SHIFT_SDC)))
$(eval $(call pnr_stage,5_route,route,,$(PNR_DIR)/4_cts.odb))
$(eval $(call pnr_stage,7_eco,eco,5_route,$(PNR_DIR)/5_route.odb $(PNR_SHIFT_SDC)))
$(eval $(call pnr_stage,7_eco_2,eco,7_eco,$(PNR_DIR)/7_eco.odb $(PNR_SHIFT_SDC)))
$(eval $(call pnr_stage,6_final,final,$(PNR_FINAL_SOURCE),$(PNR_DIR)/$(PNR_FINAL_SOURCE).odb))

# GDS
$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.def scripts/def_to_gds.py flow/settings.tcl
	@echo "layout: 6_final.gds"
	@$(KLAYOUT) -zz -r scripts/def_to_gds.py -rd def=$< -rd gds=$@ >$(PNR_DIR)/logs/6_final.gds.log 2>&1 || \
	  { tail -5 $(PNR_DIR)/logs/6_final.gds.log; exit 1; }

$(PNR_DIR)/bumps.toml: $(PNR_DIR)/1_floorplan.odb
	@test -f $@

$(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/3_2_scan_stitch.odb
	@test -f $@

$(PNR_DIR)/3_place.v: $(PNR_DIR)/3_place.odb
	@test -f $@

pnr-floorplan: $(PNR_DIR)/1_floorplan.def
# PLACEMENT GATE
# flow/place_checks.tcl stops the placement stage on an unconstrained endpoint,
# an illegal macro or an open supply pin. A constraint that matches nothing is
# only a warning of the timer, so the stage logs are searched for it here.
$(PNR_DIR)/3_place.gate: $(PNR_DIR)/3_place.odb
	@if grep -h -E "not found\.$$|does nothing" $(PNR_DIR)/logs/1_*.log $(PNR_DIR)/logs/2_*.log $(PNR_DIR)/logs/3_*.log; then \
	  echo "placement gate: a constraint matches nothing"; exit 1; fi
	@echo "placement gate: every constraint matches" | tee $@

pnr-place: $(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v $(PNR_DIR)/scan_chains.txt $(PNR_DIR)/bumps.toml $(PNR_DIR)/3_place.gate
pnr-cts: $(PNR_DIR)/4_cts.def
pnr-route: $(PNR_DIR)/5_route.def
pnr-final: $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.gds
pnr-eco: $(PNR_DIR)/7_eco_2.def
layout: pnr-final $(PNR_DIR)/6_final.png

# LAYOUT CHECKS
# Clock insertion and spread, the SLVT share and the lane data sheet, on the
# final layout.
PNR_REPORTS := $(PNR_DIR)/reports

layout-checks: $(PNR_DIR)/6_final.def
	@mkdir -p $(PNR_REPORTS)
	@status=0; \
	PNR_REPORT_DEF=$< $(OPENROAD) -no_splash -exit scripts/clock_report.tcl \
	  >$(PNR_REPORTS)/clock_report.log 2>&1 || status=1; \
	tail -n 20 $(PNR_REPORTS)/clock_report.log; \
	python3 scripts/slvt_share.py $< || status=1; \
	$(MAKE) --no-print-directory $(PNR_REPORTS)/lane_datasheet.rst || status=1; \
	tail -n 4 $(PNR_REPORTS)/lane_datasheet.log; \
	exit $$status

# The hand-off view check compares the views with the data sheet, so the sheet
# is a file of its own that the views depend on.
# With PNR_REPORT_SPEF_DIR set, the reports read the SS and FF parasitics there, such as those of a
# sign-off run, in place of their own extraction.
PNR_REPORT_SPEF_DIR ?=
export PNR_REPORT_SPEF_DIR

$(PNR_REPORTS)/lane_datasheet.rst: $(PNR_DIR)/6_final.def scripts/lane_datasheet.tcl scripts/timing_session.tcl \
  $(PNR_SDC) flow/settings.tcl $(if $(PNR_REPORT_SPEF_DIR),$(PNR_REPORT_SPEF_DIR)/SS.spef $(PNR_REPORT_SPEF_DIR)/FF.spef)
	@mkdir -p $(PNR_REPORTS)
	@rm -f $@
	PNR_REPORT_DEF=$< $(OPENROAD) -no_splash -exit scripts/lane_datasheet.tcl \
	  >$(PNR_REPORTS)/lane_datasheet.log 2>&1 || { tail -n 20 $(PNR_REPORTS)/lane_datasheet.log; exit 1; }
	@test -f $@

# PICTURE
pnr-picture: $(PNR_DIR)/3_place.png $(PNR_DIR)/6_final.png

$(PNR_DIR)/%.png: $(PNR_DIR)/%.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PNR_PICTURE_DEF=$< PNR_PICTURE=$@ \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl >$(PNR_DIR)/logs/$*.picture.log 2>&1

pnr-force:

pnr-clean:
	rm -rf $(PNR_DIR)/*.odb $(PNR_DIR)/*.def $(PNR_DIR)/*.gds $(PNR_DIR)/*.stamp $(PNR_DIR)/logs

# HAND-OFF VIEWS
# The abstract, netlist and parasitics come from one session, and each Liberty
# view from a session of its own with only its corner loaded.
HANDOFF_DIR   ?= build/handoff_1.0
HANDOFF_VIEWS := SS TT FF
HANDOFF_RUN    = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=$(1) $(LAYPNR) -threads $(PNR_THREADS) \
  -no_splash -exit -log $(HANDOFF_DIR)/logs/$(1).log flow/handoff.tcl >/dev/null || \
  { tail -20 $(HANDOFF_DIR)/logs/$(1).log; exit 1; }

.PHONY: handoff-1.0
# A grade's views take the SPEF of the open extractor that sign-off runs, checked against
# sign-off's own (HANDOFF_SIGNOFF_SPEF), and its abstract must equal a released one
# (HANDOFF_REFERENCE_LEF). The router's extraction counts the cells' pin shapes and the SRAMs'
# obstructions under every wire; the Liberty views stay timed on it, as in 1.0 and 1.1.
HANDOFF_SIGNOFF_SPEF  ?=
HANDOFF_REFERENCE_LEF ?=

# The SPEF of the open extractor, held to sign-off's. With HANDOFF_VIEWS_ON_SPEF = 1 it is written
# before the Liberty views, which are then timed on it as the lane data sheet is on sign-off's.
HANDOFF_VIEWS_ON_SPEF ?= 0

define HANDOFF_SPEF_STEPS
mv $(HANDOFF_DIR)/dcc.spef $(HANDOFF_DIR)/logs/views.spef
SPEF_DEF=$(PNR_DIR)/6_final.def SPEF_OUT=$(HANDOFF_DIR)/dcc.spef $(OPENROAD) -threads $(PNR_THREADS) \
  -no_splash -exit scripts/handoff_spef.tcl >$(HANDOFF_DIR)/logs/spef.log 2>&1 \
  || { tail -20 $(HANDOFF_DIR)/logs/spef.log; exit 1; }
@test -f $(HANDOFF_SIGNOFF_SPEF) || { echo "hand-off: no sign-off SPEF at $(HANDOFF_SIGNOFF_SPEF) to compare with"; exit 1; }
python3 scripts/compare_spef.py $(HANDOFF_SIGNOFF_SPEF) $(HANDOFF_DIR)/dcc.spef
endef

$(HANDOFF_DIR)/views.stamp: $(PNR_LIBRARY) flow/handoff.tcl scripts/check_views.py \
  $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.gds $(PNR_SDC) $(PNR_SHIFT_SDC) $(PNR_REPORTS)/lane_datasheet.rst \
  $(if $(HANDOFF_SIGNOFF_SPEF),scripts/handoff_spef.tcl scripts/compare_spef.py $(PNR_DIR)/6_final.def) pnr-force
	@mkdir -p $(HANDOFF_DIR)
	@{ $(LAYPNR) -version; echo $(HANDOFF_VIEWS_ON_SPEF); sha256sum $(filter-out pnr-force,$^); } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(HANDOFF_DIR)/views.done: $(HANDOFF_DIR)/views.stamp
	@rm -f $@
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "hand-off: views"
	cp $(PNR_DIR)/6_final.gds $(HANDOFF_DIR)/dcc.gds
	cp $(PNR_SDC) $(HANDOFF_DIR)/dcc_func.sdc
	cp $(PNR_SHIFT_SDC) $(HANDOFF_DIR)/dcc_shift.sdc
	grep -v '^set_driving_cell' $(PNR_SDC) >$(HANDOFF_DIR)/view.sdc
	@$(call HANDOFF_RUN,abstract)
ifeq ($(HANDOFF_VIEWS_ON_SPEF),1)
	$(HANDOFF_SPEF_STEPS)
	@$(foreach view,$(HANDOFF_VIEWS),$(call HANDOFF_RUN,$(view));)
else
	@$(foreach view,$(HANDOFF_VIEWS),$(call HANDOFF_RUN,$(view));)
ifneq ($(HANDOFF_SIGNOFF_SPEF),)
	$(HANDOFF_SPEF_STEPS)
endif
endif
	python3 scripts/check_views.py $(HANDOFF_DIR) $(PNR_DIR)/6_final.def --datasheet $(PNR_REPORTS)/lane_datasheet.rst \
	  $(if $(HANDOFF_REFERENCE_LEF),--reference-lef $(HANDOFF_REFERENCE_LEF))
	@touch $@

.PHONY: handoff-views
handoff-views: $(HANDOFF_DIR)/views.done
handoff-1.0: $(HANDOFF_DIR)/views.done

# WORST PATHS
# The worst setup endpoints of a saved stage, by unit: make worst-paths WORST_STAGE=3_place.
WORST_STAGE ?= 3_place
WORST_CLOCK ?= core_clk
WORST_COUNT ?= 20

.PHONY: worst-paths
worst-paths: $(PNR_DIR)/$(WORST_STAGE).odb
	@mkdir -p $(PNR_REPORTS)
	WORST_STAGE=$(WORST_STAGE) WORST_CLOCK=$(WORST_CLOCK) WORST_COUNT=$(WORST_COUNT) \
	  $(LAYPNR) -threads 2 -no_splash -exit scripts/worst_paths.tcl 2>&1 \
	  | sed -n '/^rank /,$$p' > $(PNR_REPORTS)/worst_$(WORST_STAGE).txt
	@cat $(PNR_REPORTS)/worst_$(WORST_STAGE).txt
	@test -s $(PNR_REPORTS)/worst_$(WORST_STAGE).txt

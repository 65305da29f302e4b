# RELEASE 1.3: THE LOW-POWER BUILD OF 1.1
# Included from tools/tools.mk. The build is synthesized from the sources of 1.1 (the copy that
# ECO 1 patches under build/eco1/src) with register clock gating, and laid out from the start in
# a folder of its own with the 1.0 pins from flow/pins.txt, the 1.1 constraints and the settings
# of flow/lp.tcl. Nothing here is read by the 1.0, ECO 1 or 1.2 builds. Rules rerun when the
# content of their inputs changes.

LP_DIR          := $(BUILD)/lp
LP_SYNTH        := $(LP_DIR)/synth/dcc_synth.v
LP_SYNTH_SCRIPT := tools/synth_lp.tcl
LP_SYNTH_SDC    := constraints/dcc_lp_synth.sdc
LP_SDC          := constraints/dcc_func.sdc
LP_SHIFT_SDC    := constraints/dcc_shift.sdc
LP_SETTINGS     := flow/lp.tcl
LP_PINS         := flow/pins.txt
LP_PNR          := $(LP_DIR)/pnr
LP_CONFIG       := signoff/dcc_lp.toml

# The layout rules of the base flow, on the build's folder, netlist, constraints and settings.
LP_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(LP_PNR) PNR_NETLIST=$(LP_SYNTH) \
  PNR_SDC=$(LP_SDC) PNR_SHIFT_SDC=$(LP_SHIFT_SDC) PNR_GRADE_SETTINGS=$(LP_SETTINGS) \
  PNR_GRADE_INPUTS=$(LP_PINS)

.PHONY: lp-synth lp-place lp-cts lp-layout lp-equivalence lp-scan-sim lp-worst-paths

# SYNTHESIS
# gatesyn writes dcc_synth.gatesyn.v with the test enables of the inferred gates tied low; the
# netlist that layout and sign-off read has them on scan_en.
$(LP_DIR)/synth/inputs.sha256: $(ECO_DIR)/design.json FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SRC)/files.f $(shell cat $(ECO_SRC)/files.f 2>/dev/null) $(LP_SYNTH_SDC) $(LP_SYNTH_SCRIPT) \
	  $(SYNTH_SCRIPT) tools/synth.mk scripts/gate_test_enable.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LP_SYNTH): $(LP_DIR)/synth/inputs.sha256
	rm -rf $(@D)/stages $(@D)/hints
	start=$$(date +%s); \
	gatesyn --run-record $(@D)/synth.run.json $(LP_SYNTH_SCRIPT) $(ECO_SRC)/files.f $(LP_SYNTH_SDC) $(@D) flat \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }; \
	echo "run time $$(( $$(date +%s) - start )) s" >> $(@D)/synth.log
	mv $(@D)/dcc_synth.v $(@D)/dcc_synth.gatesyn.v
	python3 scripts/gate_test_enable.py $(@D)/dcc_synth.gatesyn.v $@.new
	mv $@.new $@
	@grep 'SEQ-011\|FLOW-040' $(@D)/synth.log | cut -c1-200
	$(call vt_share,$(@D))

lp-synth: $(LP_SYNTH)

# LAYOUT
lp-place: $(LP_SYNTH)
	@$(LP_MAKE) pnr-place

lp-cts: $(LP_SYNTH)
	@$(LP_MAKE) pnr-cts

lp-layout: $(LP_SYNTH)
	@$(LP_MAKE) layout

lp-worst-paths:
	@$(LP_MAKE) worst-paths

# EQUIVALENCE
# The netlist of global placement against the 1.1 sources, guided by the hints of the build's
# synthesis, which name the registers behind each inferred gate.
LP_EQ_DIR = $(realpath $(BUILD))/lp/eqcheck

lp-equivalence: lp-place
	$(call eq_proof,$(LP_PNR)/3_place.v,$(ECO_SRC)/files.f,$(LP_DIR)/synth/hints,$(LP_EQ_DIR))

# SCAN AND PICTURES
lp-scan-sim:
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(LP_PNR)/6_final.v SCAN_CHAINS=$(LP_PNR)/scan_chains.txt \
	  SCAN_DIR=$(BUILD)/dft/scan_lp

# HAND-OFF VIEWS OF 1.3
# make handoff-1.3 writes them to build/handoff_1.3, as for 1.2: the SPEF from the open extractor that
# sign-off runs, held to sign-off's total, and an abstract equal to the 1.1 abstract in size and
# in every pin. The lane comparison is seen to fail on a copy of the views with one pin's FF hold
# 6 ps off.
LP_SIGNOFF_SPEF := $(BUILD)/signoff/dcc_lp/parasitics/SS.spef

.PHONY: handoff-1.3
handoff-1.3: $(ECO_HANDOFF)/views.done
	python3 scripts/test_check_views_lef.py $(ECO_HANDOFF)/dcc.lef
	@$(LP_MAKE) handoff-views HANDOFF_DIR=$(BUILD)/handoff_1.3 HANDOFF_SIGNOFF_SPEF=$(LP_SIGNOFF_SPEF) \
	  HANDOFF_REFERENCE_LEF=$(ECO_HANDOFF)/dcc.lef
	python3 scripts/test_check_views_lanes.py $(BUILD)/handoff_1.3 $(LP_PNR)/6_final.def $(LP_REPORTS)/lane_datasheet.rst


# SYNTHESIS AND EQUIVALENCE
# Included from tools/tools.mk. Rules rerun when the content of their inputs changes.

BUILD         ?= build
FLOW_HOME     ?= /opt/orfs/flow
SYNTH_DIR     := $(BUILD)/synth
SYNTH_LIST    := rtl/files.f
SYNTH_SDC     := constraints/dcc_func.sdc
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_NETLIST := $(SYNTH_DIR)/dcc_synth.v
SYNTH_RTL      = $(shell cat $(SYNTH_LIST) 2>/dev/null)

# LIBRARIES
# Flops and clock gates come from RVT alone, which also holds the clock gate cell that the RTL
# instantiates. LVT and SLVT add logic cells for the paths that RVT cannot close. RVT goes first
# because the first file sets the time unit, and the SRAM view goes last.
SYNTH_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS    := $(foreach vt,RVT LVT SLVT,$(foreach group,$(if $(filter RVT,$(vt)),SEQ) INVBUF SIMPLE AO OA, \
                   $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                 $(SYNTH_LIB_DIR)/fakeram_256x128.lib
export SYNTH_LIBS

# Layout may resize flops into the other thresholds, so the equivalence check reads every one.
EQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
             $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
           $(SYNTH_LIB_DIR)/fakeram_256x128.lib

# THRESHOLD SHARE
# Cells of each threshold voltage in a synthesis folder's cell report.
define vt_share
	awk '$$1 ~ /^[0-9]+$$/ && $$3 ~ /_ASAP7_75t_/ { vt = $$3; sub(/.*_/, "", vt); count[vt] += $$1; total += $$1 } \
	     END { for (vt in count) printf "%-3s %7d %5.1f%%\n", vt, count[vt], 100 * count[vt] / total }' \
	  $(1)/cells.txt | sort > $(1)/vt_share.txt
endef

.PHONY: synth synth-units eqcheck FORCE
FORCE:

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/cells_by_unit.txt

# CONTENT STAMPS
# A stamp is rewritten only when the sums of the files behind it change, so make follows content.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@test -f $(SYNTH_LIST) || { echo "$(SYNTH_LIST) is missing"; exit 1; }
	@sha256sum $(SYNTH_LIST) $(SYNTH_RTL) $(SYNTH_SDC) $(SYNTH_SCRIPT) tools/synth.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# FLAT NETLIST
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	start=$$(date +%s); \
	gatesyn --run-record $(SYNTH_DIR)/synth.run.json $(SYNTH_SCRIPT) $(SYNTH_LIST) $(SYNTH_SDC) $(SYNTH_DIR) flat \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "run time $$(( $$(date +%s) - start )) s" >> $(SYNTH_DIR)/synth.log
	cp $(SYNTH_SDC) $(SYNTH_DIR)/dcc_synth.sdc
	$(call vt_share,$(SYNTH_DIR))
	@grep -E "^(Warning|ERROR)|FLOW-040" $(SYNTH_DIR)/synth.log || true

# CELLS BY UNIT
# A second build keeps the modules, optimized across their borders, so that every cell carries the
# top instance it belongs to at the head of its name.
$(SYNTH_DIR)/dcc_units.v: $(SYNTH_DIR)/inputs.sha256
	mkdir -p $(SYNTH_DIR)/units
	gatesyn $(SYNTH_SCRIPT) $(SYNTH_LIST) $(SYNTH_SDC) $(SYNTH_DIR)/units units \
	  > $(SYNTH_DIR)/units/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/units/synth.log; exit 1; }
	cp $(SYNTH_DIR)/units/dcc_units.v $@

$(SYNTH_DIR)/cells_by_unit.txt: $(SYNTH_DIR)/dcc_units.v $(SYNTH_NETLIST)
	awk '/^module /{top = 1} \
	     top && /^  [A-Za-z_][A-Za-z0-9_]* +[^ ]+ *\($$/ { \
	       name = $$2; sub(/^\\/, "", name); \
	       unit = (index(name, ".") && name ~ /^u_/) ? substr(name, 1, index(name, ".") - 1) : "top"; \
	       count[unit]++; total++ } \
	     END { printf "%-20s %8s %7s\n", "unit", "cells", "share"; \
	           for (unit in count) printf "%-20s %8d %6.1f%%\n", unit, count[unit], 100 * count[unit] / total | "sort -k2 -nr"; \
	           close("sort -k2 -nr"); printf "%-20s %8d\n", "all", total }' $< > $@
	@echo "flat netlist: $$(grep -cE '^  [A-Za-z_][A-Za-z0-9_]* +[^ ]+ *\($$' $(SYNTH_NETLIST)) cells" >> $@
	@cat $@

synth-units: $(SYNTH_DIR)/cells_by_unit.txt

# EQUIVALENCE
# Proves the netlist from global placement equal to the RTL, with scan held off. The checker refuses
# paths through links and inputs in its own folder, so it runs in the real folder with inputs below it.
NETLIST   ?= $(BUILD)/pnr/3_place.v
EQ_DIR     = $(realpath $(BUILD))/synth/eqcheck
EQ_CLOCKS := core_clk, dq0_clk, dq1_clk, ca_clk, apb_clk

# The proof takes every x of the RTL as free, so the netlist must agree whatever value it stands
# for. Undriven nets and x constants in the RTL can leave it without an answer, and are printed.
# The stages of the synthesis behind the netlist guide the proof. They are not rebuilt here, since a
# newer synthesis would no longer match the layout's netlist.
# netlist, RTL file list, stages of the synthesis, work folder
define eq_proof
	@test -f $(1) || { echo "$(1) is missing"; exit 1; }
	rm -rf $(4) && mkdir -p $(4)/in/lib
	for lib in $(EQ_LIBS); do \
	  case $$lib in *.gz) gunzip -c $$lib > $(4)/in/lib/$$(basename $$lib .gz) ;; \
	                *) cp $$lib $(4)/in/lib/ ;; esac; done
	gatesyn ref --top dcc $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out --threads 4 \
	  --findings $(4)/in/ref.findings -o $(4)/in/ref.v -f $(2) > $(4)/ref.log 2>&1 \
	  || { tail -20 $(4)/ref.log; exit 1; }
	@grep -E '^(x|undriven|full_case|parallel_case) ' $(4)/in/ref.findings \
	  | sed 's/^/RTL finding: /' || true
	perl -0pe 's/\bscan_out\s*,\s*//; s/,\s*scan_out\s*\)/)/; s/\boutput\s+\[15:0\]\s*scan_out\s*;/wire [15:0] scan_out;/' \
	  $(1) > $(4)/in/netlist.v
	cp -r $(3) $(4)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'dcc'"; \
	  echo "verilog_design2_top: 'dcc'"; \
	  echo "liberty_files: [$$(cd $(4) && ls in/lib/* | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQ_CLOCKS)]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(4)/job.yaml
	cd $(4) && start=$$(date +%s); eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -m1 Verdict run.log; echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status
endef

eqcheck: | $(SYNTH_NETLIST)
	$(call eq_proof,$(NETLIST),$(SYNTH_LIST),$(SYNTH_DIR)/stages,$(EQ_DIR))

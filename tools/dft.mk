# SCAN SHIFT
SCAN_NETLIST ?= $(BUILD)/pnr/6_final.v
SCAN_CHAINS  ?= $(BUILD)/pnr/scan_chains.txt
SCAN_DIR     ?= $(BUILD)/dft/scan_$(basename $(notdir $(SCAN_NETLIST)))
SCAN_BAD_DIR := $(BUILD)/dft/scan_swapped
SCAN_SWAP    := 4:100,5:200
SCAN_SEED    ?= 1

# Flops start from random values, so nothing is judged before a chain has filled.
SCAN_OPTIONS := --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --x-initial unique --x-assign unique

# folder, generator options
define scan_sim
python3 scripts/scan_bench.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --out $(1) $(2) && \
{ poppy verilate $(SCAN_OPTIONS) --top-module scan_tb -Mdir $(1)/obj -o scan_tb -f $(1)/files.f \
    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; false; }; } && \
{ timeout 300 $(1)/obj/scan_tb +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) > $(1)/run.log 2>&1; \
  status=$$?; grep '^SCAN\|^  first' $(1)/run.log; \
  [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(1)/run.log | tail -1 | cut -d' ' -f1,2)" = "SCAN PASS" ]; }
endef

.PHONY: scan-sim scan-sim-bad

# The layout's files are read as they stand, never rebuilt from here.
scan-sim:
	@$(call scan_sim,$(SCAN_DIR),)

# Two flops of chains 4 and 5 exchange scan inputs in a copy of the netlist, which must fail.
scan-sim-bad:
	@if $(call scan_sim,$(SCAN_BAD_DIR),--swap $(SCAN_SWAP)); then \
	  echo "scan-sim-bad: passed with swapped scan inputs"; exit 1; \
	elif grep -q '^SCAN FAIL' $(SCAN_BAD_DIR)/run.log; then \
	  echo "scan-sim-bad: failed as it must with swapped scan inputs"; \
	else \
	  echo "scan-sim-bad: did not run to a verdict"; exit 1; \
	fi

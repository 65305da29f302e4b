# SIMULATION
# Included from tools/tools.mk. The testbench is built with Poppy's Verilator-compatible front end,
# the same sources and options that sign-off gives Verilator. The kit's cell models and the SRAM
# model are added here because sign-off brings its own.

BENCH_DIR    ?= $(BUILD)/bench
BENCH_LIST   ?= rtl/files.f
BENCH_TB_DIR ?= tb
BENCH_TOP    := dcc_tb
BENCH_SRC    := $(BENCH_TB_DIR)/dcc_model.sv $(BENCH_TB_DIR)/dcc_tb.sv
BENCH_MODELS := sim/fakeram_256x128.v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_RUNS   ?= workload idle resets apb_resets ecc shadow missing random faulty_stream backpressure powerdown modes
BENCH_PERIOD := 0.8889
BENCH_BIN    := $(BENCH_DIR)/obj/$(BENCH_TOP)
BENCH_RTL     = $(shell cat $(BENCH_LIST) 2>/dev/null)

# Sign-off ignores warnings, so they are kept out of the log here as well.
BENCH_OPTIONS := --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                 -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY

.PHONY: bench bench-build xcheck xcheck-bad

$(BENCH_BIN): $(BENCH_LIST) $(BENCH_RTL) $(BENCH_SRC) $(BENCH_MODELS)
	@mkdir -p $(BENCH_DIR)
	poppy verilate $(BENCH_OPTIONS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
	  -f $(BENCH_LIST) $(BENCH_MODELS) $(BENCH_SRC) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_BIN)

# A run passes when it exits 0, prints no BENCH FAIL, and its last line other than the simulator's
# own report is BENCH PASS.
bench: $(BENCH_BIN)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'pass  %-14s %6.2f s\n' $$run $$seconds; passed=$$((passed + 1)); \
	  else \
	    printf 'FAIL  %-14s %6.2f s  %s\n' $$run $$seconds "$$(grep -m1 'BENCH FAIL\|Error' $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# RANDOM STARTS
# Every run again on the RTL from three random starts and from all ones, as sign-off runs the
# netlists. The assertions must hold there too, so they are left on.
RANDOM_DIR  := $(BENCH_DIR)/random
RANDOM_BIN  := $(RANDOM_DIR)/obj/$(BENCH_TOP)
RANDOM_STARTS := seed1:+verilator+rand+reset+2+verilator+seed+1 seed2:+verilator+rand+reset+2+verilator+seed+2 \
                 seed3:+verilator+rand+reset+2+verilator+seed+3 ones:+verilator+rand+reset+1

.PHONY: bench-random
$(RANDOM_BIN): $(BENCH_LIST) $(BENCH_RTL) $(BENCH_SRC) $(BENCH_MODELS)
	@mkdir -p $(RANDOM_DIR)
	poppy verilate $(BENCH_OPTIONS) --x-initial unique --x-assign unique --top-module $(BENCH_TOP) \
	  -Mdir $(RANDOM_DIR)/obj -o $(BENCH_TOP) -f $(BENCH_LIST) $(BENCH_MODELS) $(BENCH_SRC) \
	  > $(RANDOM_DIR)/build.log 2>&1 || { tail -20 $(RANDOM_DIR)/build.log; exit 1; }

bench-random: $(RANDOM_BIN)
	@passed=0; failed=0; \
	for start in $(RANDOM_STARTS); do \
	  name=$${start%%:*}; options=$$(echo $${start#*:} | sed 's/+verilator/ +verilator/g'); \
	  for run in $(BENCH_RUNS); do \
	    log=$(RANDOM_DIR)/$$run.$$name.log; \
	    $(RANDOM_BIN) +test=$$run +period_ns=$(BENCH_PERIOD) $$options > $$log 2>&1; status=$$?; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|Assertion failed' $$log; then \
	      passed=$$((passed + 1)); \
	    else \
	      printf 'FAIL  %-14s %-6s %s\n' $$run $$name "$$(grep -m1 'BENCH FAIL\|Error\|Assertion' $$log)"; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "random starts on the RTL: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# FOUR-STATE CHECK
# Reset and a few accesses in four states. No control output may be unknown once the resets have
# acted. xcheck-bad leaves the core reset out of the stimulus and must fail.
XCHECK_SRC := $(BENCH_TB_DIR)/dcc_xcheck_tb.sv
XCHECK_CMD  = poppy sim --timescale 1ns/1ps -f $(BENCH_LIST) $(BENCH_MODELS) $(XCHECK_SRC) --top dcc_xcheck_tb

xcheck:
	@mkdir -p $(BENCH_DIR)
	@$(XCHECK_CMD) > $(BENCH_DIR)/xcheck.log 2>&1; status=$$?; \
	grep 'XCHECK\|unknown after reset' $(BENCH_DIR)/xcheck.log; \
	[ $$status -eq 0 ] && grep -q 'XCHECK PASS' $(BENCH_DIR)/xcheck.log

xcheck-bad:
	@mkdir -p $(BENCH_DIR)
	@$(XCHECK_CMD) +skip_reset=core > $(BENCH_DIR)/xcheck_bad.log 2>&1; \
	if grep -q 'XCHECK FAIL' $(BENCH_DIR)/xcheck_bad.log; then \
	  echo "xcheck-bad: failed as it must without the core reset"; \
	else \
	  echo "xcheck-bad: passed without the core reset"; exit 1; \
	fi

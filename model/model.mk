# PROTOCOL MODELS
# Each verifier gets 300 s and two threads. Rumur's exit status is nonzero on any error.

MODEL_DIR     := build/model
MODEL_NAMES   := dcc_protocol dcc_pipeline
MODEL_SOURCES := $(MODEL_NAMES:%=model/%.m)
MODEL_C       := $(MODEL_NAMES:%=$(MODEL_DIR)/%.c)
MODEL_BINS    := $(MODEL_NAMES:%=$(MODEL_DIR)/%)
MODEL_LIMIT   := 300
MODEL_THREADS := 2

.PHONY: model
model: $(MODEL_BINS)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E "error\(s\) found|No error found|states, " $(MODEL_DIR)/$$name.log; \
	  echo "model $$name: exit $$status in $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -eq 124 ]; then echo "model $$name: over $(MODEL_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name: FAILED, trace in $(MODEL_DIR)/$$name.log"; exit 1; \
	  fi; \
	done

$(MODEL_C): $(MODEL_DIR)/%.c: model/%.m
	@command -v rumur > /dev/null || { echo "rumur missing (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BINS): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

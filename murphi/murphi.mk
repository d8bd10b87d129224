# ----------------------------------------------------------------------------
# murphi.mk
# Protocol model runs with rumur
# ----------------------------------------------------------------------------
MODEL_DIR     := $(BUILD)/murphi
MODEL_THREADS := 4
MODEL_LIMIT_S := 300
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

.PHONY: model model-messages model-pipeline model-host-unordered model-early-free

model: model-messages model-pipeline model-host-unordered model-early-free

# Each run takes MODEL_THREADS threads, so the runs go one at a time
.NOTPARALLEL: model
.PRECIOUS: $(MODEL_DIR)/%.c

# ============================================================================
# Variants
# ============================================================================
# Each variant turns on one fault, and its run must fail on the check named
# below, which shows that the check can fail.
$(MODEL_DIR)/messages.m: murphi/messages.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/pipeline.m: murphi/pipeline.m
	mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/host_unordered.m: murphi/messages.m
	mkdir -p $(MODEL_DIR)
	sed -E 's/^(  HOST_ORDERS_AT_GO +: )true;/\1false;/' $< > $@
	grep -q 'HOST_ORDERS_AT_GO : false;' $@

$(MODEL_DIR)/early_free.m: murphi/pipeline.m
	mkdir -p $(MODEL_DIR)
	sed -E 's/^(  EARLY_FREE +: )false;/\1true;/' $< > $@
	grep -q 'EARLY_FREE : true;' $@

# ============================================================================
# Build
# ============================================================================
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	@command -v rumur > /dev/null || (echo "rumur is not installed (Debian package rumur)"; exit 1)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_DIR)/%.run: $(MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ============================================================================
# Runs
# ============================================================================
# A run passes on exit code 0 with "No error found" in its log. A run that
# is stopped at the time limit fails.
define model_pass
	@echo "model $(1)"
	@cd $(MODEL_DIR) && start=$$(date +%s.%N); \
	  timeout $(MODEL_LIMIT_S) ./$(1).run > $(1).log 2>&1; \
	  status=$$?; \
	  tail -n 1 $(1).log; \
	  echo "$$start $$(date +%s.%N)" | awk '{ printf "\t%.1f s wall clock\n", $$2 - $$1 }'; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(1).log; then \
	    echo "MODEL FAIL $(1) (exit $$status, log $(MODEL_DIR)/$(1).log)"; exit 1; \
	  fi; \
	  echo "MODEL PASS $(1)"
endef

# A variant passes when its run stops on the expected check in time
define model_fail
	@echo "model $(1), expected to fail on: $(2)"
	@cd $(MODEL_DIR) && timeout $(MODEL_LIMIT_S) ./$(1).run > $(1).log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q '$(2)' $(1).log; then \
	    echo "MODEL FAIL $(1) did not find its fault (exit $$status, log $(MODEL_DIR)/$(1).log)"; exit 1; \
	  fi; \
	  echo "MODEL PASS $(1) found its fault"
endef

model-messages: $(MODEL_DIR)/messages.run
	$(call model_pass,messages)

model-pipeline: $(MODEL_DIR)/pipeline.run
	$(call model_pass,pipeline)

model-host-unordered: $(MODEL_DIR)/host_unordered.run
	$(call model_fail,host_unordered,read returned data older than a write allocated before it)

model-early-free: $(MODEL_DIR)/early_free.run
	$(call model_fail,early_free,retired a payload written by a later allocation)

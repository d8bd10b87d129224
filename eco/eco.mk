# ----------------------------------------------------------------------------
# eco.mk
# Patched copy, bench, models and layout of ECO 1
# ----------------------------------------------------------------------------
ECO1_BUILD := $(BUILD)/eco1
ECO1_SRC   := $(ECO1_BUILD)/src

# ============================================================================
# Patched copy
# ============================================================================
# The released RTL stays as it is. The ECO's RTL, bench, reference model and
# protocol models are the released files with the patches of eco/eco1/
# applied, in a copy under the build folder.
ECO1_COPIED  := rtl tb model tests murphi design.json
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_STAMP   := $(ECO1_SRC)/.patched

$(ECO1_STAMP): $(ECO1_PATCHES) $(shell find $(filter-out design.json,$(ECO1_COPIED)) -type f) design.json
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	touch $@

# Sign-off reads the copy's design.json with every path from the project's
# root.
$(ECO1_BUILD)/design.json: $(ECO1_STAMP) eco/eco_design.py
	python3 eco/eco_design.py $(ECO1_SRC)/design.json $(ECO1_SRC) > $@

.PHONY: eco1-copy
eco1-copy: $(ECO1_BUILD)/design.json

# ============================================================================
# Bench and protocol models of the copy
# ============================================================================
ECO1_BENCH := BENCH_DESIGN=$(ECO1_BUILD)/design.json BENCH_TB=$(ECO1_SRC)/tb \
              BENCH_TESTS=$(ECO1_SRC)/tests SIM_DIR=$(ECO1_BUILD)/sim

.PHONY: eco1-sim eco1-sim-four-state eco1-trace-check
eco1-sim eco1-sim-four-state eco1-trace-check: eco1-%: $(ECO1_BUILD)/design.json
	$(MAKE) --no-print-directory $* $(ECO1_BENCH)

-include eco/model.mk

# ----------------------------------------------------------------------------
# eco.mk
# Patched copy, bench, models and layout of ECO 1
# ----------------------------------------------------------------------------
ECO1_BUILD ?= $(BUILD)/eco1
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
-include eco/layout.mk

# ============================================================================
# Sign-off of the ECO'd block
# ============================================================================
# The ECO's views and own checks run the release's rules on the ECO's build
# folder. Its layout files are made by the rules above, so the inner make
# takes them as they are.
ECO1_DB      := $(ECO1_FLOW)/10_final.odb
ECO1_LAYOUT  := $(ECO1_DB) $(ECO1_FLOW)/final.def $(ECO1_FLOW)/final.v $(ECO1_FLOW)/final.spef \
                $(ECO1_FLOW)/final.gds $(ECO1_FLOW)/1_synth.v
ECO1_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_BUILD)/design.json"))["files"]))')
ECO1_INNER    = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_FLOW) RTL_FILES="$(ECO1_RTL)" \
                $(addprefix -o ,$(ECO1_LAYOUT))
ECO1_SIGNOFF_OUT ?= $(BUILD)/signoff-eco1

.PHONY: eco1-views eco1-own-checks eco1-views-power signoff-eco1 signoff-eco1-run
eco1-views: $(ECO1_LAYOUT) $(ECO1_BUILD)/design.json
	$(ECO1_INNER) views VIEWS_BUILD=$(ECO1_BUILD)/views

# The own checks take the copy's own design.json, whose paths are relative
# to its folder, as those of the project's design.json are.
eco1-own-checks: $(ECO1_LAYOUT) $(ECO1_BUILD)/design.json
	$(ECO1_INNER) own-checks OWN_CHECKS_DIR=$(ECO1_BUILD)/own-checks \
	  CHECK_DESIGN=$(ECO1_SRC)/design.json START_DB=$(FLOW_BUILD)/4_pdn.odb

signoff-eco1-run: $(ECO1_LAYOUT) $(ECO1_BUILD)/design.json eco1-views
	signoff run signoff/sivash_dcb_eco1.toml -j $(SIGNOFF_JOBS) --out $(ECO1_SIGNOFF_OUT) \
	  -D eco=$(ECO1_BUILD) $(SIGNOFF_FLAGS)

eco1-views-power: signoff-eco1-run
	$(ECO1_INNER) views-power-only VIEWS_BUILD=$(ECO1_BUILD)/views SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT)

# Layout picture of the ECO'd block for its run record
.PHONY: eco1-picture
eco1-picture: $(ECO1_LAYOUT)
	$(ECO1_INNER) layout_picture LAYOUT_PICTURE=runs/eco1/layout.png

# The ECO alone, and as release 1.1
.PHONY: signoff-1.1
signoff-eco1: signoff-eco1-run eco1-own-checks eco1-views-power
signoff-1.1: signoff-eco1

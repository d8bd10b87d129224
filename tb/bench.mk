# ----------------------------------------------------------------------------
# bench.mk
# Testbench build, runs and trace replay
# ----------------------------------------------------------------------------
SIM_DIR       ?= $(BUILD)/sim
BENCH_TOP     := sivash_dcb_tb
BENCH_PERIOD  := +period_ns=0.889
BENCH_JOBS    ?= 4

# The design's files and the bench's runs are read from design.json, so the
# runs here are the runs of sign-off. A patched copy gives its own
# description, bench folder and tests folder.
BENCH_DESIGN  ?= design.json
BENCH_TB      ?= tb
BENCH_TESTS   ?= tests
bench_field    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))$(1)))' 2> /dev/null)
DESIGN_FILES  := $(call bench_field,["files"])
BENCH_FILES   := $(call bench_field,["bench"]["files"])
# The probes reach inside the units, so sign-off's bench, which must not,
# leaves them out. Every run here binds them in.
PROBE_FILES   := $(BENCH_TB)/dcb_rtl_probes.sv
BENCH_SOURCES := $(DESIGN_FILES) $(BENCH_TB)/models/icg_cell.sv $(BENCH_FILES) $(PROBE_FILES) \
                 $(BENCH_TB)/sivash_dcb_tests.svh

.PHONY: sim sim-build sim-four-state trace-check

# ============================================================================
# Build
# ============================================================================
$(SIM_DIR)/files.f: $(BENCH_DESIGN) tb/bench.mk
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(DESIGN_FILES) $(BENCH_TB)/models/icg_cell.sv $(BENCH_FILES) $(PROBE_FILES) > $@

$(SIM_DIR)/runs.txt: $(BENCH_DESIGN)
	mkdir -p $(SIM_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' > $@

$(call sim_binary,$(BENCH_TOP),$(SIM_DIR)/obj): $(SIM_DIR)/files.f $(BENCH_SOURCES)
	$(call sim_compile,$(BENCH_TOP),$(SIM_DIR)/files.f,$(BENCH_TB),$(SIM_DIR)/obj) > $(SIM_DIR)/build.log 2>&1 \
	  || (tail -20 $(SIM_DIR)/build.log; exit 1)

sim-build: $(call sim_binary,$(BENCH_TOP),$(SIM_DIR)/obj)

# ============================================================================
# Runs
# ============================================================================
# Each run's log is named after its plusargs. A run passes when its last line
# other than FIGURE lines is BENCH PASS and no line says BENCH FAIL.
sim: sim-build $(SIM_DIR)/runs.txt
	rm -f $(SIM_DIR)/run.*.log
	tr '\n' '\0' < $(SIM_DIR)/runs.txt | xargs -0 -P $(BENCH_JOBS) -I{} sh -c \
	  'log=$(SIM_DIR)/run.$$(echo "{}" | tr -d "+" | tr " " ","| tr "/" "_").log; \
	   timeout 600 $(call sim_binary,$(BENCH_TOP),$(SIM_DIR)/obj) {} $(BENCH_PERIOD) > $$log 2>&1; true'
	python3 tests/bench_summary.py $(SIM_DIR)

# Four-state runs: no control output may be unknown once reset has acted.
FOUR_STATE_RUNS := latency:2 reset_minimum:9 errors:7

sim-four-state: $(SIM_DIR)/files.f
	rm -f $(SIM_DIR)/four.*.log
	for run in $(FOUR_STATE_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  timeout 900 $(call sim_four_state,$(BENCH_TOP),$(SIM_DIR)/files.f,$(BENCH_TB),$$seed) \
	    +test=$$test +seed=$$seed $(BENCH_PERIOD) > $(SIM_DIR)/four.test=$$test,seed=$$seed.log 2>&1; \
	done; true
	python3 tests/bench_summary.py $(SIM_DIR) four

# ============================================================================
# Trace replay through the reference model
# ============================================================================
# The hand-made bad traces go first, so the replay is seen to reject each
# broken rule before it judges the runs.
TRACE_RUNS := latency:2 same_line:5 page_walk:6 errors:7 reset_alone:8

trace-check: sim-build
	rm -f $(SIM_DIR)/trace.*.log
	for run in $(TRACE_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  timeout 600 $(call sim_binary,$(BENCH_TOP),$(SIM_DIR)/obj) +test=$$test +seed=$$seed +trace $(BENCH_PERIOD) \
	    > $(SIM_DIR)/trace.$$test.log 2>&1; \
	done
	python3 $(BENCH_TESTS)/check_trace.py --expect-fail $(BENCH_TESTS)/cases/trace_bad_*.log
	python3 $(BENCH_TESTS)/check_trace.py $(SIM_DIR)/trace.*.log $(BENCH_TESTS)/cases/trace_good_*.log

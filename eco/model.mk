# ----------------------------------------------------------------------------
# model.mk
# Protocol model runs of ECO 1
# ----------------------------------------------------------------------------
ECO1_MODEL_DIR := $(ECO1_BUILD)/murphi

ECO1_MODEL_RUNS := eco1-model-messages eco1-model-pipeline \
                   eco1-model-combined-go-only eco1-model-host-late-combined \
                   eco1-model-head-not-excluded eco1-model-combined-after-pull \
                   eco1-model-uqid-old-enable

.PHONY: eco1-model $(ECO1_MODEL_RUNS)

eco1-model: $(ECO1_MODEL_RUNS)

# Each run takes MODEL_THREADS threads, so the runs go one at a time. The
# pass and fail macros of the released models work in MODEL_DIR.
.NOTPARALLEL: eco1-model
.PRECIOUS: $(ECO1_MODEL_DIR)/%.c

$(ECO1_MODEL_RUNS): MODEL_DIR = $(ECO1_MODEL_DIR)

# ============================================================================
# Models and variants
# ============================================================================
# A variant sets one constant of a patched model to its fault value
define model_variant
	mkdir -p $(@D)
	sed -E 's/^(  $(2) +: )(true|false);/\1$(3);/' $(ECO1_SRC)/murphi/$(1).m > $@
	grep -q '^  $(2) : $(3);' $@
endef

$(ECO1_MODEL_DIR)/messages.m $(ECO1_MODEL_DIR)/pipeline.m: $(ECO1_MODEL_DIR)/%.m: $(ECO1_STAMP)
	mkdir -p $(@D)
	cp $(ECO1_SRC)/murphi/$*.m $@

$(ECO1_MODEL_DIR)/combined_go_only.m: $(ECO1_STAMP)
	$(call model_variant,messages,COMBINED_PULLS,false)

$(ECO1_MODEL_DIR)/host_late_combined.m: $(ECO1_STAMP)
	$(call model_variant,messages,HOST_LATE_COMBINED,true)

$(ECO1_MODEL_DIR)/head_not_excluded.m: $(ECO1_STAMP)
	$(call model_variant,pipeline,HEAD_EXCLUDED,false)

$(ECO1_MODEL_DIR)/combined_after_pull.m: $(ECO1_STAMP)
	$(call model_variant,pipeline,COMBINED_WHOLE,false)

$(ECO1_MODEL_DIR)/uqid_old_enable.m: $(ECO1_STAMP)
	$(call model_variant,pipeline,COMBINED_UQID,false)

# ============================================================================
# Build
# ============================================================================
$(ECO1_MODEL_DIR)/%.c: $(ECO1_MODEL_DIR)/%.m
	@command -v rumur > /dev/null || (echo "rumur is not installed (Debian package rumur)"; exit 1)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(ECO1_MODEL_DIR)/%.run: $(ECO1_MODEL_DIR)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ============================================================================
# Runs
# ============================================================================
eco1-model-messages: $(ECO1_MODEL_DIR)/messages.run
	$(call model_pass,messages)

eco1-model-pipeline: $(ECO1_MODEL_DIR)/pipeline.run
	$(call model_pass,pipeline)

eco1-model-combined-go-only: $(ECO1_MODEL_DIR)/combined_go_only.run
	$(call model_fail,combined_go_only,deadlock)

eco1-model-host-late-combined: $(ECO1_MODEL_DIR)/host_late_combined.run
	$(call model_fail,host_late_combined,no message dropped)

eco1-model-head-not-excluded: $(ECO1_MODEL_DIR)/head_not_excluded.run
	$(call model_fail,head_not_excluded,request sent for a free entry or sent twice)

eco1-model-combined-after-pull: $(ECO1_MODEL_DIR)/combined_after_pull.run
	$(call model_fail,combined_after_pull,write line pulled twice)

eco1-model-uqid-old-enable: $(ECO1_MODEL_DIR)/uqid_old_enable.run
	$(call model_fail,uqid_old_enable,pull sent with the UQID of another write)

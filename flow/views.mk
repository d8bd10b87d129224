# ----------------------------------------------------------------------------
# views.mk
# Hand-off views of the routed block
# ----------------------------------------------------------------------------
VIEWS_BUILD   ?= $(BUILD)/views
VIEWS_WORK    := $(VIEWS_BUILD)/work
VIEWS_THREADS ?= 4
VIEWS_CORNERS := SS TT FF
# A later release with shift constraints of its own names them in
# SHIFT_MODE.
SHIFT_MODE    ?= shift
VIEWS_MODES   := func $(SHIFT_MODE)
VIEWS_DB      := $(FLOW_BUILD)/10_final.odb
VIEWS_GDS     := $(FLOW_BUILD)/final.gds
VIEWS_RTL_TOP := $(filter %/$(DESIGN_TOP).sv,$(RTL_FILES))
VIEW           = $(VIEWS_BUILD)/$(DESIGN_TOP)$(1)

# Every Liberty model is written for the functional mode, and also for shift.
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(call VIEW,_$(corner).lib) $(call VIEW,_shift_$(corner).lib))
VIEWS_FILES   := $(call VIEW,.lef) $(VIEWS_LIBERTY) \
                 $(foreach mode,$(VIEWS_MODES),$(call VIEW,_$(mode).sdc)) \
                 $(call VIEW,.v) $(call VIEW,.spef) $(call VIEW,.def) \
                 $(call VIEW,_scan.txt) $(call VIEW,_figures.txt)

# $(call views_session,SCRIPT,LOG,VARIABLES) runs flow/views/SCRIPT.tcl on
# the routed database and keeps its log.
define views_session
	mkdir -p $(VIEWS_WORK)
	$(3) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(FLOW_BUILD)/final.spef VIEWS_THREADS=$(VIEWS_THREADS) \
	FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
	$(VIEWS_PNR) flow/views/$(1).tcl > $(VIEWS_WORK)/$(2).log 2>&1 \
	  || { tail -n 20 $(VIEWS_WORK)/$(2).log; exit 1; }
endef

# ============================================================================
# Views
# ============================================================================
# The database and GDS are the flow's own and are handed over where they lie.
.PHONY: views views-check
views: $(VIEWS_FILES) $(VIEWS_DB) $(VIEWS_GDS)
	@ls -l $(VIEWS_FILES)

# Sign-off compares the committed LEF and Liberty with the ones built here.
signoff-run: views

# Abstract and utilization
$(call VIEW,.lef) $(VIEWS_WORK)/area.txt &: $(VIEWS_DB) flow/views/abstract.tcl $(FLOW_COMMON) $(VIEWS_RTL_TOP)
	$(call views_session,abstract,abstract, \
	  VIEWS_LEF=$(call VIEW,.lef) VIEWS_AREA=$(VIEWS_WORK)/area.txt VIEWS_RTL_TOP=$(VIEWS_RTL_TOP))
	tail -n 1 $(VIEWS_WORK)/abstract.log

# Constraints of each mode, and the same without the clock drivers for the
# timing models. OpenROAD writes them from the routed DEF. The layout tool's
# own reading of the mean clock arrival picked other reference registers
# than sign-off's OpenROAD does, 2.4 ps apart in the fast corner's setup
# slack of clk_core.
VIEWS_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

define views_constraints
$(call VIEW,_$(1).sdc) $(VIEWS_WORK)/$(1)_model.sdc &: constraints/$(1).sdc $(SDC_FILES) $(VIEWS_DB) \
    flow/views/constraints.tcl flow/views/constraints.py $(FLOW_COMMON)
	mkdir -p $(VIEWS_WORK)
	VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$(FLOW_BUILD)/final.def VIEWS_SPEF=$(FLOW_BUILD)/final.spef \
	VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_SOURCE_SDC=constraints/$(1).sdc \
	VIEWS_RAW_SDC=$(VIEWS_WORK)/$(1)_written.sdc FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
	openroad -no_init -exit flow/views/constraints.tcl > $(VIEWS_WORK)/$(1)_sdc.log 2>&1 \
	  || { tail -n 20 $(VIEWS_WORK)/$(1)_sdc.log; exit 1; }
	! grep -E '$$(PNR_UNMATCHED)' $(VIEWS_WORK)/$(1)_sdc.log
	python3 -B flow/views/constraints.py --source constraints/$(1).sdc \
	  --written $(VIEWS_WORK)/$(1)_written.sdc --out $(call VIEW,_$(1).sdc) \
	  --model $(VIEWS_WORK)/$(1)_model.sdc
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_constraints,$(mode))))

# Liberty of one mode at one corner, each in a session of its own. The
# writer puts its name and version on the first line, which is dropped so
# that a model is the same from any release of the tool.
define views_liberty
$(2): $(VIEWS_DB) $(VIEWS_WORK)/$(1)_model.sdc flow/views/timing_model.tcl
	$$(call views_session,timing_model,$$(basename $$(notdir $(2))), \
	  VIEWS_LIBS="$$(call corner_libs,$(3))" VIEWS_MODEL_SDC=$(VIEWS_WORK)/$(1)_model.sdc \
	  VIEWS_LIBRARY=$$(basename $$(notdir $(2))) VIEWS_CELL=$(DESIGN_TOP) \
	  VIEWS_RAW_LIB=$(VIEWS_WORK)/$$(notdir $(2)))
	sed '1{\#^/\*.*\*/$$$$#d}' $(VIEWS_WORK)/$$(notdir $(2)) > $(2)
endef
$(foreach corner,$(VIEWS_CORNERS), \
  $(eval $(call views_liberty,func,$(call VIEW,_$(corner).lib),$(corner))) \
  $(eval $(call views_liberty,$(SHIFT_MODE),$(call VIEW,_shift_$(corner).lib),$(corner))))

# Netlist with the stitched chains, parasitics and DEF as the flow wrote them
$(call VIEW,.v): $(VIEWS_DB)
	mkdir -p $(VIEWS_BUILD)
	cp $(FLOW_BUILD)/final.v $@

$(call VIEW,.spef): $(VIEWS_DB)
	mkdir -p $(VIEWS_BUILD)
	cp $(FLOW_BUILD)/final.spef $@

$(call VIEW,.def): $(VIEWS_DB)
	mkdir -p $(VIEWS_BUILD)
	cp $(FLOW_BUILD)/final.def $@

# Scan chains as they stand in the netlist
$(call VIEW,_scan.txt): $(call VIEW,.v) flow/views/scan_chains.py scripts/gate_netlist.py scripts/check_scan_shift.py
	python3 -B flow/views/scan_chains.py --netlist $< --out $@

# Figures handed over with the views
$(call VIEW,_figures.txt): $(call VIEW,.v) $(VIEWS_WORK)/area.txt flow/views/figures.py scripts/check_hold_area.py
	python3 -B flow/views/figures.py --netlist $< --lef $(CHECK_LEFS) --area $(VIEWS_WORK)/area.txt \
	  --build $(FLOW_BUILD) --gds $(VIEWS_GDS) --out $@

# The power figure comes from the whole sign-off run, so make signoff-1.0 writes
# the figures again once that run has passed, with the power of its report.
# views-power-only does the same for a run made elsewhere.
define views_power
	python3 -B flow/views/figures.py --netlist $(call VIEW,.v) --lef $(CHECK_LEFS) --area $(VIEWS_WORK)/area.txt \
	  --build $(FLOW_BUILD) --gds $(VIEWS_GDS) --out $(call VIEW,_figures.txt) \
	  --report $(SIGNOFF_OUT)/report.json
endef

.PHONY: views-power views-power-only
signoff-1.0: views-power
views-power: signoff-run $(call VIEW,.v) $(VIEWS_WORK)/area.txt
	$(views_power)

views-power-only: $(call VIEW,.v) $(VIEWS_WORK)/area.txt
	$(views_power)

# ============================================================================
# Checks
# ============================================================================
# Each mode's hand-off SDC against the flow's constraints, both read by
# OpenROAD as sign-off reads them, on the routed netlist. The worst slack of
# every clock and corner must agree within 1 ps. The flow's constraints take
# some minutes, since the arrival measurement runs on one thread.
VIEWS_CHECKS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/check_$(mode)_sdc.txt) \
                $(VIEWS_WORK)/check_abstract.txt $(VIEWS_WORK)/check_abstract_stock.txt \
                $(VIEWS_WORK)/check_liberty.txt

views-check: $(VIEWS_CHECKS)
	@cat $^

# $(call views_slack,SDC,FLOW,SLACK)
define views_slack
	VIEWS_CHECK_LEFS="$(VIEWS_LEFS)" VIEWS_NETLIST=$(call VIEW,.v) VIEWS_SPEF=$(call VIEW,.spef) \
	VIEWS_CHECK_SDC=$(1) VIEWS_FLOW_SDC=$(2) VIEWS_SLACK=$(3) FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
	openroad -no_init -exit flow/views/check_constraints.tcl > $(3:.txt=.log) 2>&1 \
	  || { tail -n 20 $(3:.txt=.log); exit 1; }
	! grep -E '$(PNR_UNMATCHED)' $(3:.txt=.log)
endef

define views_sdc_check
$(VIEWS_WORK)/check_$(1)_sdc.txt: $(call VIEW,_$(1).sdc) $(call VIEW,.v) $(call VIEW,.spef) \
    flow/views/check_constraints.tcl flow/views/check_slack.py
	$$(call views_slack,constraints/$(1).sdc,1,$(VIEWS_WORK)/slack_$(1)_flow.txt)
	$$(call views_slack,$(call VIEW,_$(1).sdc),0,$(VIEWS_WORK)/slack_$(1)_view.txt)
	python3 -B flow/views/check_slack.py --flow $(VIEWS_WORK)/slack_$(1)_flow.txt \
	  --view $(VIEWS_WORK)/slack_$(1)_view.txt > $$@.new || { cat $$@.new; exit 1; }
	mv $$@.new $$@
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc_check,$(mode))))

# The abstract read back by the layout tool against the routed DEF, once
# with a run-time copy of the kit's technology LEF that declares the OVERLAP
# layer and once with the kit's own, which lacks it.
$(VIEWS_WORK)/tech_overlap.lef: $(TECH_LEF)
	mkdir -p $(VIEWS_WORK)
	sed 's/^#\(LAYER OVERLAP\)$$/\1/; s/^#\(  TYPE OVERLAP ;\)$$/\1/; s/^#\(END OVERLAP\)$$/\1/' $< > $@
	grep -q '^  TYPE OVERLAP ;' $@

# $(call views_abstract_check,TECH,OVERLAP,REPORT)
define views_abstract_check
	$(call views_session,check_abstract,$(notdir $(basename $(3))), \
	  VIEWS_TECH_LEF=$(1) VIEWS_CELL_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" VIEWS_LEF=$(call VIEW,.lef) \
	  VIEWS_DEF=$(call VIEW,.def) VIEWS_EXPECT_OVERLAP=$(2) VIEWS_REPORT=$(3))
endef

$(VIEWS_WORK)/check_abstract.txt: $(call VIEW,.lef) $(call VIEW,.def) $(VIEWS_WORK)/tech_overlap.lef \
    flow/views/check_abstract.tcl
	$(call views_abstract_check,$(VIEWS_WORK)/tech_overlap.lef,1,$@)

$(VIEWS_WORK)/check_abstract_stock.txt: $(call VIEW,.lef) $(call VIEW,.def) flow/views/check_abstract.tcl
	$(call views_abstract_check,$(TECH_LEF),0,$@)

# Every timing model read by the open timer, corners in order for each mode
$(VIEWS_WORK)/check_liberty.txt: $(VIEWS_LIBERTY) $(call VIEW,.v) flow/views/check_liberty.py \
    flow/views/check_liberty.tcl
	python3 -B flow/views/check_liberty.py --netlist $(call VIEW,.v) --work $(VIEWS_WORK)/liberty \
	  --timer "sta -no_init -exit" \
	  --liberty $(foreach corner,$(VIEWS_CORNERS),$(call VIEW,_$(corner).lib)) > $@.new \
	  || { cat $@.new; exit 1; }
	python3 -B flow/views/check_liberty.py --netlist $(call VIEW,.v) --work $(VIEWS_WORK)/liberty \
	  --timer "sta -no_init -exit" \
	  --liberty $(foreach corner,$(VIEWS_CORNERS),$(call VIEW,_shift_$(corner).lib)) >> $@.new \
	  || { cat $@.new; exit 1; }
	mv $@.new $@

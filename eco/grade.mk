# ----------------------------------------------------------------------------
# grade.mk
# ECO 2, the 1200 MHz grade on release 1.1
# ----------------------------------------------------------------------------
include tools/grade.mk

ECO2_BUILD   ?= $(BUILD)/eco2
ECO2_FLOW    := $(ECO2_BUILD)/flow
GRADE_SDC    := constraints/func_1200.sdc
ECO2_START   := $(ECO1_FLOW)/10_final.odb
ECO2_SPEF    := $(ECO1_FLOW)/final.spef
ECO2_SCRIPTS := $(FLOW_COMMON) $(GRADE_HOOKS) eco/eco2/eco2.tcl $(GRADE_SDC) $(wildcard constraints/*.tcl)

# ============================================================================
# Design description
# ============================================================================
# ECO 1's copy with the grade's clock periods, so that the bench, the power
# workload and the gate-level runs take the grade's clocks.
$(ECO2_BUILD)/design.json: $(ECO1_BUILD)/design.json eco/eco2/grade_design.py
	mkdir -p $(ECO2_BUILD)
	python3 eco/eco2/grade_design.py $< > $@

.PHONY: eco2-design
eco2-design: $(ECO2_BUILD)/design.json

# ============================================================================
# Timing at 1.2 GHz by pair of clocks
# ============================================================================
# Release 1.1's layout before repair, and the grade's after it
$(ECO2_FLOW)/reports/before.txt: eco/eco2/timing.tcl $(ECO2_SCRIPTS) $(ECO2_START)
	$(call eco2_step,timing,$(ECO2_FLOW),TIMING_DB=$(abspath $(ECO2_START)) \
	  TIMING_SPEF=$(abspath $(ECO2_SPEF)) TIMING_NAME=before,before)

# The same table on the parasitics that sign-off extracted, from a run such
# as signoff run signoff/sivash_dcb_1200.toml --only slack,electrical
# -D layout=build/eco1/flow --out OUT, given as ECO2_SIGNOFF_SPEF=OUT/parasitics/SS.spef
# (sign-off writes one file for every corner)
ECO2_SIGNOFF_SPEF ?= $(BUILD)/signoff-1200-before/parasitics/SS.spef

.PHONY: eco2-timing-before eco2-timing-before-signoff
eco2-timing-before: $(ECO2_FLOW)/reports/before.txt

eco2-timing-before-signoff: eco/eco2/timing.tcl $(ECO2_SCRIPTS) $(ECO2_START) $(ECO2_SIGNOFF_SPEF)
	$(call eco2_step,timing,$(ECO2_FLOW),TIMING_DB=$(abspath $(ECO2_START)) \
	  TIMING_SPEF=$(abspath $(ECO2_SIGNOFF_SPEF)) TIMING_NAME=before_signoff,before_signoff)

# ============================================================================
# Layout
# ============================================================================
# Each stage saves its database, and the next starts from it.
.DELETE_ON_ERROR:

ECO2_FROM_START := ECO_START_DB=$(abspath $(ECO2_START)) ECO_START_SPEF=$(abspath $(ECO2_SPEF))

$(ECO2_FLOW)/11_swap.odb: eco/eco2/11_swap.tcl $(ECO2_SCRIPTS) $(ECO2_START)
	$(call eco2_step,11_swap,$(ECO2_FLOW),$(ECO2_FROM_START))

$(ECO2_FLOW)/12_repair.odb: eco/eco2/12_repair.tcl $(ECO2_SCRIPTS) $(ECO2_FLOW)/11_swap.odb
	$(call eco2_step,12_repair,$(ECO2_FLOW),$(ECO2_FROM_START))

$(ECO2_FLOW)/13_route.odb: eco/eco2/13_route.tcl $(ECO2_SCRIPTS) $(ECO2_FLOW)/12_repair.odb
	$(call eco2_step,13_route,$(ECO2_FLOW))

$(ECO2_FLOW)/10_final.odb: eco/eco2/14_final.tcl $(ECO2_SCRIPTS) $(ECO2_FLOW)/13_route.odb
	$(call eco2_step,14_final,$(ECO2_FLOW))

$(ECO2_FLOW)/final.def $(ECO2_FLOW)/final.v $(ECO2_FLOW)/final.spef: $(ECO2_FLOW)/10_final.odb

# The same merge as release 1.0's GDS
$(ECO2_FLOW)/final.gds: $(ECO2_FLOW)/10_final.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py \
	  -rd def=$(ECO2_FLOW)/final.def -rd out=$@ -rd top=$(DESIGN_TOP) \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd cells="$(CELL_GDS)" -rd empty='fakeram.*' \
	  > $(ECO2_FLOW)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO2_FLOW)/logs/gds.log; exit 1; }
	tail -n 1 $(ECO2_FLOW)/logs/gds.log

# The grade's layout by pair of clocks, as before repair
$(ECO2_FLOW)/reports/after.txt: eco/eco2/timing.tcl $(ECO2_SCRIPTS) $(ECO2_FLOW)/10_final.odb
	$(call eco2_step,timing,$(ECO2_FLOW),TIMING_DB=$(abspath $(ECO2_FLOW)/10_final.odb) \
	  TIMING_SPEF=$(abspath $(ECO2_FLOW)/final.spef) TIMING_NAME=after,after)

# The grade's netlist against release 1.1's routed one: no endpoint may
# differ, since the grade changes thresholds, sizes and buffers alone.
$(ECO2_FLOW)/changes/left.txt: $(ECO2_FLOW)/10_final.odb $(ECO1_FLOW)/10_final.odb
	$(call eco_compare,$(ECO1_FLOW)/final.v,$(ECO2_FLOW)/final.v,$(ECO2_FLOW),left)
	test ! -s $@ || { echo "endpoints differ from release 1.1"; head $@; exit 1; }

.PHONY: eco2-swap eco2-repair eco2-layout eco2-timing-after eco2-layout-check
eco2-layout-check: $(ECO2_FLOW)/changes/left.txt
eco2-swap:         $(ECO2_FLOW)/11_swap.odb
eco2-repair:       $(ECO2_FLOW)/12_repair.odb
eco2-layout:       $(ECO2_FLOW)/final.gds
eco2-timing-after: $(ECO2_FLOW)/reports/after.txt

# ============================================================================
# Hand-off views
# ============================================================================
# Release 1.0's view rules run on the grade's flow folder. The functional
# timing models take the grade's constraints and library names of their
# own (sivash_dcb_1200_SS and so on); the abstract, the shift models and the
# other files are made as release 1.0's are.
ECO2_DB       := $(ECO2_FLOW)/10_final.odb
ECO2_LAYOUT   := $(ECO2_DB) $(ECO2_FLOW)/final.def $(ECO2_FLOW)/final.v $(ECO2_FLOW)/final.spef \
                 $(ECO2_FLOW)/final.gds $(ECO1_FLOW)/1_synth.v
ECO2_INNER     = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO2_FLOW) RTL_FILES="$(ECO1_RTL)" \
                 VIEWS_BUILD=$(ECO2_BUILD)/views GRADE_VIEWS=1 $(addprefix -o ,$(ECO2_LAYOUT))

# A later release with constraints of its own names them in GRADE_MODE.
GRADE_MODE ?= func_1200

ifeq ($(GRADE_VIEWS),1)
$(eval $(call views_constraints,$(GRADE_MODE)))
$(foreach corner,$(VIEWS_CORNERS), \
  $(eval $(call views_liberty,$(GRADE_MODE),$(call VIEW,_1200_$(corner).lib),$(corner))))

GRADE_VIEW_FILES := $(call VIEW,.lef) \
                    $(foreach corner,$(VIEWS_CORNERS),$(call VIEW,_1200_$(corner).lib) \
                      $(call VIEW,_shift_$(corner).lib)) \
                    $(call VIEW,_$(GRADE_MODE).sdc) $(call VIEW,_$(SHIFT_MODE).sdc) \
                    $(call VIEW,.v) $(call VIEW,.spef) $(call VIEW,.def) \
                    $(call VIEW,_scan.txt) $(call VIEW,_figures.txt)

.PHONY: grade-views grade-views-power
grade-views: $(GRADE_VIEW_FILES) $(VIEWS_DB) $(VIEWS_GDS)
	@ls -l $(GRADE_VIEW_FILES)

grade-views-power: $(call VIEW,.v) $(VIEWS_WORK)/area.txt
	$(views_power)
endif

.PHONY: eco2-views
eco2-views: $(ECO2_LAYOUT) $(ECO2_BUILD)/design.json
	$(ECO2_INNER) grade-views

# ============================================================================
# Own checks
# ============================================================================
# Release 1.0's own checks on the grade's layout, with the grade's
# functional constraints. Reset unknowns take ECO 1's copy, whose paths are
# relative to its folder.
eco2-own-checks: $(ECO2_LAYOUT) $(ECO1_BUILD)/design.json
	$(ECO2_INNER) own-checks OWN_CHECKS_DIR=$(ECO2_BUILD)/own-checks CHECK_SDC_FUNC=$(GRADE_SDC) \
	  CHECK_DESIGN=$(ECO1_SRC)/design.json START_DB=$(FLOW_BUILD)/4_pdn.odb

eco2-report-clock-slew: $(ECO2_LAYOUT)
	$(ECO2_INNER) report-clock-slew OWN_CHECKS_DIR=$(ECO2_BUILD)/own-checks CHECK_SDC_FUNC=$(GRADE_SDC)

# ============================================================================
# Sign-off of the grade
# ============================================================================
ECO2_SIGNOFF_OUT ?= $(BUILD)/signoff-1200

.PHONY: eco2-own-checks eco2-report-clock-slew signoff-1200 signoff-1200-run eco2-views-power eco2-picture
signoff-1200-run: $(ECO2_LAYOUT) $(ECO2_BUILD)/design.json eco2-views
	signoff run signoff/sivash_dcb_1200.toml -j $(SIGNOFF_JOBS) --out $(ECO2_SIGNOFF_OUT) \
	  -D grade=$(ECO2_BUILD) -D layout=$(ECO2_FLOW) $(SIGNOFF_FLAGS)

eco2-views-power: signoff-1200-run
	$(ECO2_INNER) grade-views-power SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT)

# Layout picture of the grade for its run record
eco2-picture: $(ECO2_LAYOUT)
	$(ECO2_INNER) layout_picture LAYOUT_PICTURE=runs/eco2/layout.png

signoff-1200: signoff-1200-run eco2-own-checks eco2-views-power

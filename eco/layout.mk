# ----------------------------------------------------------------------------
# layout.mk
# Resynthesis and layout of ECO 1
# ----------------------------------------------------------------------------
include tools/eco.mk

ECO1_FLOW     := $(ECO1_BUILD)/flow
ECO1_START    := $(FLOW_BUILD)/10_final.odb
ECO1_ROUTED_V := $(FLOW_BUILD)/final.v
ECO1_SCRIPTS  := $(FLOW_COMMON) $(ECO_HOOKS)

# ============================================================================
# Resynthesis
# ============================================================================
# The patched copy goes through release 1.0's synthesis unchanged, into a
# flow folder of its own with its stages for the equivalence checks.
$(ECO1_FLOW)/1_synth.v: private FLOW_BUILD = $(ECO1_FLOW)
$(ECO1_FLOW)/1_synth.v: private RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_BUILD)/design.json"))["files"]))')
$(ECO1_FLOW)/1_synth.v: $(ECO1_BUILD)/design.json $(SDC_FILES) $(SYNTH_SCRIPT) tools/synth.mk
	$(synthesize)

# ============================================================================
# Changed endpoints and edits
# ============================================================================
# Registers, clock gate enables and macro pins whose logic differs between
# the routed netlist of release 1.0 and the resynthesized one
$(ECO1_FLOW)/changes/endpoints.txt: $(ECO1_FLOW)/1_synth.v $(ECO1_ROUTED_V) tools/eco.mk tools/eco_changes.yaml
	$(call eco_compare,$(ECO1_FLOW)/1_synth.v,$(ECO1_ROUTED_V),$(ECO1_FLOW),endpoints)

# The changed logic at those endpoints, as edits of the routed database
$(ECO1_FLOW)/edits.tcl: $(ECO1_FLOW)/changes/endpoints.txt eco/netlist_patch.py
	mkdir -p $(ECO1_FLOW)/reports
	python3 eco/netlist_patch.py --routed $(ECO1_ROUTED_V) --patched $(ECO1_FLOW)/1_synth.v \
	  --changes $< --lib $(SLOW_LIBS) --hold scan_en=0 --prefix eco1 \
	  --tcl $@ --report $(ECO1_FLOW)/reports/edits.txt

# ============================================================================
# Layout
# ============================================================================
# Edits, placement, global route and repair; detailed route and fill; the
# final views with extracted parasitics, whose database takes release 1.0's
# name for the views. Each step saves its database.
.DELETE_ON_ERROR:

$(ECO1_FLOW)/11_edit.odb: eco/eco1/11_edit.tcl $(ECO1_SCRIPTS) $(ECO1_START) $(ECO1_FLOW)/edits.tcl
	$(call eco_step,11_edit,$(ECO1_FLOW),$(ECO1_START),$(ECO1_FLOW)/edits.tcl)

$(ECO1_FLOW)/12_route.odb: eco/eco1/12_route.tcl $(ECO1_SCRIPTS) $(ECO1_FLOW)/11_edit.odb
	$(call eco_step,12_route,$(ECO1_FLOW),$(ECO1_START),$(ECO1_FLOW)/edits.tcl)

$(ECO1_FLOW)/10_final.odb: eco/eco1/13_final.tcl $(ECO1_SCRIPTS) $(ECO1_FLOW)/12_route.odb
	$(call eco_step,13_final,$(ECO1_FLOW),$(ECO1_START),$(ECO1_FLOW)/edits.tcl)

$(ECO1_FLOW)/final.def $(ECO1_FLOW)/final.v $(ECO1_FLOW)/final.spef: $(ECO1_FLOW)/10_final.odb

# The same merge as release 1.0's GDS
$(ECO1_FLOW)/final.gds: $(ECO1_FLOW)/10_final.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py \
	  -rd def=$(ECO1_FLOW)/final.def -rd out=$@ -rd top=$(DESIGN_TOP) \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd cells="$(CELL_GDS)" -rd empty='fakeram.*' \
	  > $(ECO1_FLOW)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO1_FLOW)/logs/gds.log; exit 1; }
	tail -n 1 $(ECO1_FLOW)/logs/gds.log

# ============================================================================
# Check of the edits
# ============================================================================
# The ECO'd netlist against the resynthesized one: no endpoint may differ.
$(ECO1_FLOW)/changes/left.txt: $(ECO1_FLOW)/10_final.odb $(ECO1_FLOW)/1_synth.v
	$(call eco_compare,$(ECO1_FLOW)/1_synth.v,$(ECO1_FLOW)/final.v,$(ECO1_FLOW),left)
	test ! -s $@ || { echo "endpoints still differ after the edits"; head $@; exit 1; }

.PHONY: eco1-synth eco1-edits eco1-layout eco1-layout-check
eco1-synth:        $(ECO1_FLOW)/1_synth.v
eco1-edits:        $(ECO1_FLOW)/edits.tcl
eco1-layout:       $(ECO1_FLOW)/final.gds
eco1-layout-check: $(ECO1_FLOW)/changes/left.txt

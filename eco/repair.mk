# ----------------------------------------------------------------------------
# repair.mk
# ECO 4, the repairs of release 1.4 on release 1.3
# ----------------------------------------------------------------------------
include tools/repair.mk

ECO4_BUILD   ?= $(BUILD)/eco4
ECO4_SRC     := $(ECO4_BUILD)/src
ECO4_FLOW    := $(ECO4_BUILD)/flow
ECO4_START   := $(ECO3_FLOW)/10_final.odb
ECO4_SPEF    := $(ECO3_FLOW)/final.spef
ECO4_ROUTED_V := $(ECO3_FLOW)/final.v

# The grade's constraints with the crossings of release 1.4's handshakes
ECO4_SDC     := constraints/func_eco4.sdc
ECO4_SHIFT   := constraints/shift_eco4.sdc

# ============================================================================
# Patched copy
# ============================================================================
# ECO 1's copy with the patches of eco/eco4/ on top. The released RTL and
# ECO 1's patches stay as they are.
ECO4_PATCHES := $(sort $(wildcard eco/eco4/*.patch))
ECO4_STAMP   := $(ECO4_SRC)/.patched

$(ECO4_STAMP): $(ECO1_STAMP) $(ECO4_PATCHES)
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)
	cp -r $(addprefix $(ECO1_SRC)/,$(ECO1_COPIED)) $(ECO4_SRC)/
	for patch in $(ECO4_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO4_SRC) < $$patch || exit 1; \
	done
	touch $@

# Paths from the project's root, and the grade's clock periods, as sign-off,
# the bench and the gate-level runs take them
$(ECO4_BUILD)/design.json: $(ECO4_STAMP) eco/eco_design.py eco/eco2/grade_design.py
	python3 eco/eco_design.py $(ECO4_SRC)/design.json $(ECO4_SRC) > $@.root
	python3 eco/eco2/grade_design.py $@.root > $@
	rm $@.root

.PHONY: eco4-copy
eco4-copy: $(ECO4_BUILD)/design.json

# ============================================================================
# Bench of the copy
# ============================================================================
ECO4_BENCH := BENCH_DESIGN=$(ECO4_BUILD)/design.json BENCH_TB=$(ECO4_SRC)/tb \
              BENCH_TESTS=$(ECO4_SRC)/tests SIM_DIR=$(ECO4_BUILD)/sim

.PHONY: eco4-sim eco4-sim-four-state eco4-trace-check
eco4-sim eco4-sim-four-state eco4-trace-check: eco4-%: $(ECO4_BUILD)/design.json
	$(MAKE) --no-print-directory $* $(ECO4_BENCH)

# ============================================================================
# Resynthesis
# ============================================================================
# Release 1.0's synthesis, unchanged, as for ECO 1
ECO4_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO4_BUILD)/design.json"))["files"]))')

# The sum of the copy's RTL is written only when it changes, so that a new
# bench patch does not synthesize and lay out the ECO again. It is kept
# when make stops, which would otherwise lose it and lay out the ECO again.
.PRECIOUS: $(ECO4_BUILD)/rtl.sum
$(ECO4_BUILD)/rtl.sum: $(ECO4_BUILD)/design.json
	cd $(ECO4_SRC) && sha256sum rtl/*.sv > $(abspath $@).$$$$; \
	  cmp -s $(abspath $@).$$$$ $(abspath $@) && rm $(abspath $@).$$$$ || mv $(abspath $@).$$$$ $(abspath $@)

$(ECO4_FLOW)/1_synth.v: private FLOW_BUILD = $(ECO4_FLOW)
$(ECO4_FLOW)/1_synth.v: private RTL_FILES = $(ECO4_RTL)
$(ECO4_FLOW)/1_synth.v: $(ECO4_BUILD)/rtl.sum $(SDC_FILES) $(SYNTH_SCRIPT) tools/synth.mk
	$(synthesize)

# ============================================================================
# Changed endpoints and edits
# ============================================================================
# Endpoints whose logic differs between release 1.3's routed netlist and the
# resynthesized one. Registers that only one of them has are cut out first,
# so that the endpoints that read them are listed. Spare cells drive
# nothing, so they are no endpoint.
$(ECO4_FLOW)/changes/cut.txt: $(ECO4_FLOW)/1_synth.v $(ECO4_ROUTED_V) eco/eco4/cut_registers.py
	mkdir -p $(@D)
	python3 eco/eco4/cut_registers.py $(ECO4_FLOW)/1_synth.v $(ECO4_ROUTED_V) \
	  $(@D)/patched_cut.v $(@D)/routed_cut.v $@

$(ECO4_FLOW)/changes/endpoints.txt: $(ECO4_FLOW)/changes/cut.txt tools/eco.mk tools/eco_changes.yaml
	$(call eco_compare,$(ECO4_FLOW)/changes/patched_cut.v,$(ECO4_FLOW)/changes/routed_cut.v,$(ECO4_FLOW),endpoints)

# The changed logic, the new registers and the removed ones, as edits of
# the routed database
$(ECO4_FLOW)/edits.tcl: $(ECO4_FLOW)/changes/endpoints.txt eco/netlist_patch.py
	mkdir -p $(ECO4_FLOW)/reports
	python3 eco/netlist_patch.py --routed $(ECO4_ROUTED_V) --patched $(ECO4_FLOW)/1_synth.v \
	  --changes $< --lib $(SLOW_LIBS) --hold scan_en=0 --prefix eco4 --registers --copies --processes --once \
	  --tcl $@ --report $(ECO4_FLOW)/reports/edits.txt

.PHONY: eco4-synth eco4-edits
eco4-synth: $(ECO4_FLOW)/1_synth.v
eco4-edits: $(ECO4_FLOW)/edits.tcl

# ============================================================================
# Layout
# ============================================================================
# Edits, spares, registers, placement, global route and repair; detailed
# route and fill; threshold swaps; repair on the extracted parasitics and
# its detailed route; two rounds of stronger drivers for the clock nets
# near the slew limit, each with its detailed route; the final database
# with extracted parasitics. Each step saves its database, or its swaps.
.DELETE_ON_ERROR:

ECO4_SCRIPTS    := $(FLOW_COMMON) $(ECO_HOOKS) eco/eco2/eco2.tcl eco/eco3/settings.tcl \
                   eco/eco4/registers.tcl $(ECO4_SDC) constraints/eco4/crossings.tcl constraints/eco4/read_buffer.tcl \
                   $(wildcard constraints/*.tcl)
ECO4_FROM_START := ECO_START_DB=$(abspath $(ECO4_START)) ECO_PATCH=$(abspath $(ECO4_FLOW)/edits.tcl)

$(ECO4_FLOW)/11_edit.odb: eco/eco4/11_edit.tcl $(ECO4_SCRIPTS) $(ECO4_START) $(ECO4_FLOW)/edits.tcl
	$(call eco4_step,11_edit,$(ECO4_FLOW),$(ECO4_FROM_START))

$(ECO4_FLOW)/12_route.odb: eco/eco4/12_route.tcl $(ECO4_SCRIPTS) $(ECO4_FLOW)/11_edit.odb
	$(call eco4_step,12_route,$(ECO4_FLOW))

$(ECO4_FLOW)/13_swap_masters.tcl: eco/eco4/13_swap.tcl $(ECO4_SCRIPTS) $(GRADE_HOOKS) $(ECO4_FLOW)/12_route.odb
	$(call eco4_step,13_swap,$(ECO4_FLOW))

$(ECO4_FLOW)/14_repair.odb: eco/eco4/14_repair.tcl eco/eco4/placement.tcl $(ECO4_SCRIPTS) $(GRADE_HOOKS) \
                            $(ECO4_FLOW)/12_route.odb $(ECO4_FLOW)/13_swap_masters.tcl
	$(call eco4_step,14_repair,$(ECO4_FLOW))

$(ECO4_FLOW)/15_route.odb: eco/eco4/15_route.tcl eco/eco4/12_route.tcl $(ECO4_SCRIPTS) $(ECO4_FLOW)/14_repair.odb
	$(call eco4_step,15_route,$(ECO4_FLOW))

$(ECO4_FLOW)/16_slew.odb: eco/eco4/16_slew.tcl eco/eco4/placement.tcl $(ECO4_SCRIPTS) $(ECO4_FLOW)/15_route.odb
	$(call eco4_step,16_slew,$(ECO4_FLOW))

$(ECO4_FLOW)/17_route.odb: eco/eco4/17_route.tcl eco/eco4/12_route.tcl $(ECO4_SCRIPTS) $(ECO4_FLOW)/16_slew.odb
	$(call eco4_step,17_route,$(ECO4_FLOW))

$(ECO4_FLOW)/18_slew.odb: eco/eco4/18_slew.tcl eco/eco4/16_slew.tcl eco/eco4/placement.tcl $(ECO4_SCRIPTS) \
                          $(ECO4_FLOW)/17_route.odb
	$(call eco4_step,18_slew,$(ECO4_FLOW))

$(ECO4_FLOW)/19_route.odb: eco/eco4/19_route.tcl eco/eco4/12_route.tcl $(ECO4_SCRIPTS) $(ECO4_FLOW)/18_slew.odb
	$(call eco4_step,19_route,$(ECO4_FLOW))

$(ECO4_FLOW)/10_final.odb: eco/eco4/20_final.tcl $(ECO4_SCRIPTS) $(ECO4_FLOW)/19_route.odb
	$(call eco4_step,20_final,$(ECO4_FLOW))

$(ECO4_FLOW)/final.def $(ECO4_FLOW)/final.v $(ECO4_FLOW)/final.spef: $(ECO4_FLOW)/10_final.odb

# The same merge as release 1.0's GDS
$(ECO4_FLOW)/final.gds: $(ECO4_FLOW)/10_final.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py \
	  -rd def=$(ECO4_FLOW)/final.def -rd out=$@ -rd top=$(DESIGN_TOP) \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd cells="$(CELL_GDS)" -rd empty='fakeram.*' \
	  > $(ECO4_FLOW)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO4_FLOW)/logs/gds.log; exit 1; }
	tail -n 1 $(ECO4_FLOW)/logs/gds.log

# The ECO'd netlist against the resynthesized one: no endpoint may differ,
# and no register may be missing on either side.
$(ECO4_FLOW)/changes/left.txt: $(ECO4_FLOW)/10_final.odb $(ECO4_FLOW)/1_synth.v
	python3 eco/eco4/cut_registers.py $(ECO4_FLOW)/1_synth.v $(ECO4_FLOW)/final.v \
	  $(@D)/patched_left.v $(@D)/final_left.v $(@D)/left_cut.txt
	test ! -s $(@D)/left_cut.txt || { echo "registers without a twin"; head $(@D)/left_cut.txt; exit 1; }
	$(call eco_compare,$(ECO4_FLOW)/1_synth.v,$(ECO4_FLOW)/final.v,$(ECO4_FLOW),left)
	test ! -s $@ || { echo "endpoints still differ after the edits"; head $@; exit 1; }

.PHONY: eco4-layout eco4-layout-check
eco4-layout:       $(ECO4_FLOW)/final.gds
eco4-layout-check: $(ECO4_FLOW)/changes/left.txt

# ============================================================================
# Hand-off views
# ============================================================================
# The grade's view rules on the repaired layout, under the grade's library
# names. The inner make takes the layout as given (-o), so a new layout
# empties the views folder first.
ECO4_DB     := $(ECO4_FLOW)/10_final.odb
ECO4_LAYOUT := $(ECO4_DB) $(ECO4_FLOW)/final.def $(ECO4_FLOW)/final.v $(ECO4_FLOW)/final.spef \
               $(ECO4_FLOW)/final.gds $(ECO4_FLOW)/1_synth.v
ECO4_INNER   = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO4_FLOW) RTL_FILES="$(ECO4_RTL)" \
               VIEWS_BUILD=$(ECO4_BUILD)/views GRADE_VIEWS=1 GRADE_MODE=func_eco4 SHIFT_MODE=shift_eco4 \
               $(addprefix -o ,$(ECO4_LAYOUT))

$(ECO4_BUILD)/views/.layout: $(ECO4_LAYOUT)
	rm -rf $(ECO4_BUILD)/views
	mkdir -p $(ECO4_BUILD)/views
	touch $@

.PHONY: eco4-views
eco4-views: $(ECO4_BUILD)/views/.layout $(ECO4_BUILD)/design.json
	$(ECO4_INNER) grade-views

# ============================================================================
# Own checks
# ============================================================================
# The checks of release 1.3 on the repaired layout, with the grade's
# functional constraints and the copy's own design description. Spares
# that the ECO took count as used.
ECO4_CHECKS := OWN_CHECKS_DIR=$(ECO4_BUILD)/own-checks CHECK_SDC_FUNC=$(ECO4_SDC) CHECK_SDC_SHIFT=$(ECO4_SHIFT) \
               CHECK_DESIGN=$(ECO4_SRC)/design.json START_DB=$(FLOW_BUILD)/4_pdn.odb \
               OWN_CHECKS_EXTRA=spare-coverage SPARES_USED=1

.PHONY: eco4-own-checks eco4-report-clock-slew
eco4-own-checks: $(ECO4_LAYOUT) $(ECO4_BUILD)/design.json
	$(ECO4_INNER) own-checks $(ECO4_CHECKS)

eco4-report-clock-slew: $(ECO4_LAYOUT)
	$(ECO4_INNER) report-clock-slew OWN_CHECKS_DIR=$(ECO4_BUILD)/own-checks CHECK_SDC_FUNC=$(ECO4_SDC)

# Bad spare inputs of the repaired layout, whose used spares may have
# changed threshold
.PHONY: eco4-own-checks-spare-cases
eco4-own-checks-spare-cases: $(ECO4_FLOW)/final.def
	$(ECO4_INNER) own-checks-used-spare-cases $(ECO4_CHECKS)

# ============================================================================
# Sign-off of release 1.4
# ============================================================================
ECO4_SIGNOFF_OUT ?= $(BUILD)/signoff-eco4

.PHONY: signoff-1.4 signoff-eco4-run eco4-views-power eco4-picture
signoff-eco4-run: $(ECO4_LAYOUT) $(ECO4_BUILD)/design.json eco4-views
	signoff run signoff/sivash_dcb_eco4.toml -j $(SIGNOFF_JOBS) --out $(ECO4_SIGNOFF_OUT) \
	  -D repair=$(ECO4_BUILD) $(SIGNOFF_FLAGS)

eco4-views-power: signoff-eco4-run
	$(ECO4_INNER) grade-views-power SIGNOFF_OUT=$(ECO4_SIGNOFF_OUT)

# Layout picture of the repaired block for its run record
eco4-picture: $(ECO4_LAYOUT)
	$(ECO4_INNER) layout_picture LAYOUT_PICTURE=runs/eco4/layout.png

# Release 1.4 is what make signoff signs off. Releases 1.2 and 1.3 keep
# their targets (signoff-1200, signoff-spare) outside it.
signoff-1.4: signoff-eco4-run eco4-own-checks eco4-views-power
signoff: signoff-1.4

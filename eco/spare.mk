# ----------------------------------------------------------------------------
# spare.mk
# ECO 3, spare cells in the base layers of the grade
# ----------------------------------------------------------------------------
include tools/spare.mk

ECO3_BUILD   ?= $(BUILD)/eco3
ECO3_FLOW    := $(ECO3_BUILD)/flow
ECO3_START   := $(ECO2_FLOW)/10_final.odb
ECO3_SPEF    := $(ECO2_FLOW)/final.spef
ECO3_SCRIPTS := $(FLOW_COMMON) eco/eco2/eco2.tcl eco/eco3/settings.tcl eco/eco3/spares.tcl \
                $(GRADE_SDC) $(wildcard constraints/*.tcl)

# ============================================================================
# Layout
# ============================================================================
# Clusters on the grade's fill sites, the tie nets routed in a session of
# their own and spliced in, and the final database. Each step keeps its
# files, and the next starts from them.
.DELETE_ON_ERROR:

$(ECO3_FLOW)/11_spares.odb: eco/eco3/11_spares.tcl $(ECO3_SCRIPTS) $(ECO3_START) $(ECO3_SPEF)
	$(call eco3_step,11_spares,$(ECO3_FLOW),ECO_START_DB=$(abspath $(ECO3_START)) \
	  ECO_START_SPEF=$(abspath $(ECO3_SPEF)))

$(ECO3_FLOW)/11_spares.def: $(ECO3_FLOW)/11_spares.odb

$(ECO3_FLOW)/12_ties_scratch.def: eco/eco3/12_ties.tcl $(ECO3_SCRIPTS) $(ECO3_FLOW)/11_spares.def
	$(call eco3_step,12_ties,$(ECO3_FLOW))

$(ECO3_FLOW)/12_ties.def: eco/eco3/splice_nets.py $(ECO3_FLOW)/12_ties_scratch.def
	python3 eco/eco3/splice_nets.py --base $(ECO3_FLOW)/11_spares.def \
	  --wires $(ECO3_FLOW)/12_ties_scratch.def --out $@

$(ECO3_FLOW)/10_final.odb: eco/eco3/13_final.tcl $(ECO3_SCRIPTS) $(ECO3_FLOW)/12_ties.def
	$(call eco3_step,13_final,$(ECO3_FLOW))

$(ECO3_FLOW)/final.def $(ECO3_FLOW)/final.v $(ECO3_FLOW)/final.spef: $(ECO3_FLOW)/10_final.odb

# The same merge as release 1.0's GDS
$(ECO3_FLOW)/final.gds: $(ECO3_FLOW)/10_final.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py \
	  -rd def=$(ECO3_FLOW)/final.def -rd out=$@ -rd top=$(DESIGN_TOP) \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd cells="$(CELL_GDS)" -rd empty='fakeram.*' \
	  > $(ECO3_FLOW)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO3_FLOW)/logs/gds.log; exit 1; }
	tail -n 1 $(ECO3_FLOW)/logs/gds.log

# No wire of the grade may change: every net but the tie nets keeps its
# DEF entry line for line.
$(ECO3_FLOW)/reports/wires_kept.txt: eco/eco3/compare_nets.py $(ECO3_FLOW)/final.def $(ECO2_FLOW)/final.def
	python3 eco/eco3/compare_nets.py --start $(ECO2_FLOW)/final.def --final $(ECO3_FLOW)/final.def \
	  --except 'spare_*' > $@ || { cat $@; rm -f $@; exit 1; }
	cat $@

.PHONY: eco3-spares eco3-ties eco3-layout eco3-layout-check
eco3-spares:       $(ECO3_FLOW)/11_spares.odb
eco3-ties:         $(ECO3_FLOW)/12_ties.def
eco3-layout:       $(ECO3_FLOW)/final.gds
eco3-layout-check: $(ECO3_FLOW)/reports/wires_kept.txt

# ============================================================================
# Hand-off views
# ============================================================================
# The grade's view rules on the spare-cell layout, under the grade's
# library names, since the parent takes 1.3 in place of 1.2, and the list
# of spare cells.
ECO3_DB     := $(ECO3_FLOW)/10_final.odb
ECO3_LAYOUT := $(ECO3_DB) $(ECO3_FLOW)/final.def $(ECO3_FLOW)/final.v $(ECO3_FLOW)/final.spef \
               $(ECO3_FLOW)/final.gds $(ECO1_FLOW)/1_synth.v
ECO3_INNER   = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO3_FLOW) RTL_FILES="$(ECO1_RTL)" \
               VIEWS_BUILD=$(ECO3_BUILD)/views GRADE_VIEWS=1 $(addprefix -o ,$(ECO3_LAYOUT))

# The inner make takes the layout as given (-o), so it would keep views of
# an older layout: a new layout empties the views folder first.
$(ECO3_BUILD)/views/.layout: $(ECO3_LAYOUT)
	rm -rf $(ECO3_BUILD)/views
	mkdir -p $(ECO3_BUILD)/views
	touch $@

$(ECO3_BUILD)/views/sivash_dcb_spares.txt: eco/eco3/spare_list.py $(ECO3_BUILD)/views/.layout
	python3 eco/eco3/spare_list.py $(ECO3_FLOW)/final.def > $@

.PHONY: eco3-views
eco3-views: $(ECO3_LAYOUT) $(ECO2_BUILD)/design.json $(ECO3_BUILD)/views/sivash_dcb_spares.txt
	$(ECO3_INNER) grade-views

# ============================================================================
# Own checks
# ============================================================================
# The seven checks of release 1.0 and the spare coverage, on the spare-cell
# layout with the grade's functional constraints
ECO3_CHECKS := OWN_CHECKS_DIR=$(ECO3_BUILD)/own-checks CHECK_SDC_FUNC=$(GRADE_SDC) \
               CHECK_DESIGN=$(ECO1_SRC)/design.json START_DB=$(FLOW_BUILD)/4_pdn.odb \
               OWN_CHECKS_EXTRA=spare-coverage

.PHONY: eco3-own-checks eco3-own-checks-cases eco3-report-clock-slew
eco3-own-checks: $(ECO3_LAYOUT) $(ECO1_BUILD)/design.json
	$(ECO3_INNER) own-checks $(ECO3_CHECKS)

eco3-own-checks-cases: $(ECO3_LAYOUT)
	$(ECO3_INNER) own-checks-spare-cases $(ECO3_CHECKS)

eco3-report-clock-slew: $(ECO3_LAYOUT)
	$(ECO3_INNER) report-clock-slew OWN_CHECKS_DIR=$(ECO3_BUILD)/own-checks CHECK_SDC_FUNC=$(GRADE_SDC)

# ============================================================================
# Sign-off of release 1.3
# ============================================================================
ECO3_SIGNOFF_OUT ?= $(BUILD)/signoff-spare

.PHONY: signoff-spare signoff-spare-run eco3-views-power eco3-picture
signoff-spare-run: $(ECO3_LAYOUT) $(ECO2_BUILD)/design.json eco3-views
	signoff run signoff/sivash_dcb_spare.toml -j $(SIGNOFF_JOBS) --out $(ECO3_SIGNOFF_OUT) \
	  -D grade=$(ECO2_BUILD) -D layout=$(ECO3_FLOW) -D spare=$(ECO3_BUILD) $(SIGNOFF_FLAGS)

eco3-views-power: signoff-spare-run
	$(ECO3_INNER) grade-views-power SIGNOFF_OUT=$(ECO3_SIGNOFF_OUT)

# Layout picture with the clusters marked, for the run record and README,
# drawn large and averaged down as release 1.0's
eco3-picture: $(ECO3_FLOW)/final.def eco/eco3/picture.tcl eco/eco3/mark_clusters.py flow/shrink_picture.py
	PICTURE_DEF=$(ECO3_FLOW)/final.def PICTURE_PNG=$(ECO3_FLOW)/layout_large.png PICTURE_WIDTH=1200 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit eco/eco3/picture.tcl \
	  > $(ECO3_FLOW)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(ECO3_FLOW)/logs/picture.log; exit 1; }
	python3 flow/shrink_picture.py $(ECO3_FLOW)/layout_large.png $(ECO3_FLOW)/layout_small.png 2
	mkdir -p runs/eco3
	python3 eco/eco3/mark_clusters.py $(ECO3_FLOW)/final.def $(ECO3_FLOW)/layout_small.png runs/eco3/layout.png

signoff-spare: signoff-spare-run eco3-own-checks eco3-views-power

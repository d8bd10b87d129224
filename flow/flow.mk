# ----------------------------------------------------------------------------
# flow.mk
# Layout stages, GDS and the sign-off run
# ----------------------------------------------------------------------------
FLOW_BUILD   ?= $(BUILD)/flow
FLOW_SDC     ?= constraints/func.sdc
DESIGN_TOP   := sivash_dcb
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Slow corner of all three thresholds, with the macros' views last
LIB_DIR   := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT, \
               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
             $(LIB_DIR)/fakeram_256x128.lib \
             $(LIB_DIR)/fakeram7_64x28.lib

# Fast corner, from the clock trees on. The macros have one view, which
# serves both corners.
FAST_LIBS := $(foreach vt,LVT RVT SLVT, \
               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz) \
             $(LIB_DIR)/fakeram_256x128.lib \
             $(LIB_DIR)/fakeram7_64x28.lib

export PLATFORM_DIR SLOW_LIBS FAST_LIBS

RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES   := $(FLOW_SDC) $(wildcard constraints/*.tcl)
FLOW_COMMON := flow/common.tcl flow/settings.tcl

# ============================================================================
# Stages
# ============================================================================
# A stage that fails its checks after saving leaves no database behind.
.DELETE_ON_ERROR:

$(FLOW_BUILD)/1_synth.v: $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/synth.mk design.json
	$(synthesize)

$(FLOW_BUILD)/2_floorplan.odb: flow/2_floorplan.tcl $(FLOW_COMMON) $(FLOW_BUILD)/1_synth.v $(SDC_FILES)
	$(call pnr_stage,2_floorplan)

$(FLOW_BUILD)/3_scan_swap.odb: flow/3_scan_swap.tcl $(FLOW_COMMON) $(FLOW_BUILD)/2_floorplan.odb
	$(call pnr_stage,3_scan_swap)

$(FLOW_BUILD)/4_pdn.odb: flow/4_pdn.tcl $(FLOW_COMMON) $(FLOW_BUILD)/3_scan_swap.odb
	$(call pnr_stage,4_pdn)

$(FLOW_BUILD)/5_global_place.odb: flow/5_global_place.tcl $(FLOW_COMMON) $(FLOW_BUILD)/4_pdn.odb
	$(call pnr_stage,5_global_place)

$(FLOW_BUILD)/6_scan_stitch.odb: flow/6_scan_stitch.tcl $(FLOW_COMMON) $(FLOW_BUILD)/5_global_place.odb
	$(call pnr_stage,6_scan_stitch)

$(FLOW_BUILD)/7_detail_place.odb: flow/7_detail_place.tcl $(FLOW_COMMON) $(FLOW_BUILD)/6_scan_stitch.odb
	$(call pnr_stage,7_detail_place)

$(FLOW_BUILD)/8_cts.odb: flow/8_cts.tcl $(FLOW_COMMON) $(PNR_HOOKS) $(FLOW_BUILD)/7_detail_place.odb
	$(call pnr_stage,8_cts)

$(FLOW_BUILD)/9_route.odb: flow/9_route.tcl $(FLOW_COMMON) $(FLOW_BUILD)/8_cts.odb
	$(call pnr_stage,9_route)

$(FLOW_BUILD)/10_final.odb: flow/10_final.tcl $(FLOW_COMMON) $(FLOW_BUILD)/9_route.odb
	$(call pnr_stage,10_final)

# The DEF and netlists are written with the databases.
$(FLOW_BUILD)/5_global_place.v: $(FLOW_BUILD)/5_global_place.odb
$(FLOW_BUILD)/7_detail_place.def $(FLOW_BUILD)/7_detail_place.v: $(FLOW_BUILD)/7_detail_place.odb
$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef: $(FLOW_BUILD)/10_final.odb

# ============================================================================
# GDS
# ============================================================================
# The routed DEF with the kit's cell layouts. The SRAM models have no layout
# and stay empty cells.
CELL_LEFS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
CELL_GDS   := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Make keeps the time stamp that a file made by another rule had when it
# started, so the rules below depend on the stage's database itself.
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/10_final.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py \
	  -rd def=$(FLOW_BUILD)/final.def -rd out=$@ -rd top=$(DESIGN_TOP) \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd cells="$(CELL_GDS)" -rd empty='fakeram.*' \
	  > $(FLOW_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/logs/gds.log; exit 1; }
	tail -n 1 $(FLOW_BUILD)/logs/gds.log

# ============================================================================
# Picture
# ============================================================================
PLACED_PICTURE ?= doc/placement.png

# Cells under a pixel are not drawn, so the picture is drawn at twice the size
# and averaged down.
$(PLACED_PICTURE): $(FLOW_BUILD)/7_detail_place.def flow/picture.tcl flow/shrink_picture.py flow/settings.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(FLOW_BUILD)/placement_large.png PICTURE_WIDTH=1200 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(FLOW_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/logs/picture.log; exit 1; }
	python3 flow/shrink_picture.py $(FLOW_BUILD)/placement_large.png $@ 2

LAYOUT_PICTURE ?= doc/layout.png

$(LAYOUT_PICTURE): $(FLOW_BUILD)/10_final.odb flow/picture.tcl flow/shrink_picture.py flow/settings.tcl
	PICTURE_DEF=$(FLOW_BUILD)/final.def PICTURE_PNG=$(FLOW_BUILD)/layout_large.png PICTURE_WIDTH=1200 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(FLOW_BUILD)/logs/layout_picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/logs/layout_picture.log; exit 1; }
	python3 flow/shrink_picture.py $(FLOW_BUILD)/layout_large.png $@ 2

# ============================================================================
# Sign-off
# ============================================================================
# Every stage is built from the checkout, then judged as a whole. The
# project's own checks of the final layout join as prerequisites of
# signoff-1.0 from their own make file, after the files below. Four jobs
# keep a run of some 100,000 cells within the machine's memory. make signoff
# signs off release 1.1 and the 1200 MHz grade, which build release 1.0 as
# their start; release 1.0's own sign-off is signoff-1.0.
SIGNOFF_CONFIG ?= signoff/sivash_dcb.toml
SIGNOFF_OUT    ?= $(BUILD)/signoff
SIGNOFF_JOBS   ?= 4
SIGNOFF_FLAGS  ?=
SIGNOFF_INPUTS := $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/10_final.odb $(FLOW_BUILD)/final.gds

# The own checks join make signoff-1.0 beside the run, so that with -j
# they run at the same time.
.PHONY: signoff signoff-1.0 signoff-run
signoff-1.0: signoff-run

signoff-run: $(SIGNOFF_INPUTS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

.PHONY: synth floorplan global_place place cts route final gds picture layout_picture
synth:          $(FLOW_BUILD)/1_synth.v
floorplan:      $(FLOW_BUILD)/4_pdn.odb
global_place:   $(FLOW_BUILD)/5_global_place.odb
place:          $(FLOW_BUILD)/7_detail_place.odb
cts:            $(FLOW_BUILD)/8_cts.odb
route:          $(FLOW_BUILD)/9_route.odb
final:          $(FLOW_BUILD)/10_final.odb
gds:            $(FLOW_BUILD)/final.gds
picture:        $(PLACED_PICTURE)
layout_picture: $(LAYOUT_PICTURE)

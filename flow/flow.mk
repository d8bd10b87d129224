# ----------------------------------------------------------------------------
# flow.mk
# Layout stages through detailed placement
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

export PLATFORM_DIR SLOW_LIBS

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

# The DEF and netlists are written with the databases.
$(FLOW_BUILD)/5_global_place.v: $(FLOW_BUILD)/5_global_place.odb
$(FLOW_BUILD)/7_detail_place.def $(FLOW_BUILD)/7_detail_place.v: $(FLOW_BUILD)/7_detail_place.odb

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

.PHONY: synth floorplan global_place place picture
synth:        $(FLOW_BUILD)/1_synth.v
floorplan:    $(FLOW_BUILD)/4_pdn.odb
global_place: $(FLOW_BUILD)/5_global_place.odb
place:        $(FLOW_BUILD)/7_detail_place.odb
picture:      $(PLACED_PICTURE)

# ----------------------------------------------------------------------------
# synth.mk
# Synthesis command and its options
# ----------------------------------------------------------------------------
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_EFFORT  ?= medium
SYNTH_THREADS ?= 8

# Only DFFHQN flops stay, each of which has an SDFH twin for the scan swap.
# The small xp cells are barred for pin access, as in the platform.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*

# Netlist from the RTL of design.json, the functional constraints and the slow
# corner. The constraints read the sign-off command's SDC procedures from its
# own folder.
define synthesize
	mkdir -p $(dir $@) $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	SYNTH_OUT_DIR=$(dir $@) \
	SYNTH_STAGES_DIR=$(FLOW_BUILD)/stages \
	SYNTH_REPORT_DIR=$(FLOW_BUILD)/reports \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF)" \
	SYNTH_WIRE_RC=$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_TOP=$(DESIGN_TOP) \
	SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(FLOW_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/logs/1_synth.log; exit 1; }
	cat $(FLOW_BUILD)/reports/synth_summary.txt
endef

# ----------------------------------------------------------------------------
# pnr.mk
# Layout tool command for the flow's stage scripts
# ----------------------------------------------------------------------------
PNR       := laypnr
PNR_HOOKS := tools/pnr_hooks.tcl

# Runs flow/STAGE.tcl, keeps its log and prints its stage report. The kit's
# folder and libraries come exported from the flow's make file.
define pnr_stage
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) \
	PNR_HOOKS=$(abspath $(PNR_HOOKS)) \
	$(PNR) -exit flow/$(1).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
	! grep -E '$(PNR_UNMATCHED)' $(FLOW_BUILD)/logs/$(1).log
	cat $(FLOW_BUILD)/reports/$(1).txt
endef

# Messages for a constraint that names nothing: an object not found, or an
# exception left with an empty list
PNR_UNMATCHED := STA-0(349|351|361|363|366|471|472)

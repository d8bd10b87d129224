# ----------------------------------------------------------------------------
# repair.mk
# Tool commands of ECO 4, the repairs of release 1.4
# ----------------------------------------------------------------------------

# Runs eco/eco4/$(1).tcl on the flow folder $(2) with the grade's
# constraints and the settings $(3) in the environment.
define eco4_step
	mkdir -p $(2)/logs $(2)/reports
	FLOW_BUILD=$(abspath $(2)) \
	FLOW_SDC=$(abspath $(ECO4_SDC)) \
	PNR_HOOKS=$(abspath $(PNR_HOOKS)) \
	ECO_HOOKS=$(abspath $(ECO_HOOKS)) \
	$(3) \
	$(PNR) -exit eco/eco4/$(1).tcl > $(2)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(2)/logs/$(1).log; exit 1; }
	! grep -E '$(PNR_UNMATCHED)' $(2)/logs/$(1).log
	cat $(2)/reports/$(1).txt
endef

# ----------------------------------------------------------------------------
# grade.mk
# Tool commands of ECO 2, the 1200 MHz grade
# ----------------------------------------------------------------------------
GRADE_HOOKS := tools/grade_hooks.tcl

# Runs eco/eco2/$(1).tcl of the grade on its flow folder $(2), with the
# grade's constraints and the settings $(3) in the environment; the log and
# report take the name $(4), or the script's.
define eco2_step
	mkdir -p $(2)/logs $(2)/reports
	FLOW_BUILD=$(abspath $(2)) \
	FLOW_SDC=$(abspath $(GRADE_SDC)) \
	PNR_HOOKS=$(abspath $(PNR_HOOKS)) \
	ECO_HOOKS=$(abspath $(GRADE_HOOKS)) \
	$(3) \
	$(PNR) -exit eco/eco2/$(1).tcl > $(2)/logs/$(or $(4),$(1)).log 2>&1 \
	  || { tail -n 30 $(2)/logs/$(or $(4),$(1)).log; exit 1; }
	! grep -E '$(PNR_UNMATCHED)' $(2)/logs/$(or $(4),$(1)).log
	cat $(2)/reports/$(or $(4),$(1)).txt
endef

# ----------------------------------------------------------------------------
# eco.mk
# Tool commands of the ECO on the routed block
# ----------------------------------------------------------------------------
ECO_HOOKS   := tools/eco_hooks.tcl
ECO_THREADS ?= 4
ECO_WALL_S  ?= 1800

# ============================================================================
# Changed endpoints
# ============================================================================
# $(1) patched netlist, $(2) routed netlist, $(3) flow folder of the ECO,
# $(4) name of the run. Both netlists lose the scan outputs, which the
# patched one ties low. The checker exits 2 when points differ, and only
# then, or with 0, does the list stand. Each line of the list names an
# instance and its pin, where "data" is a register's D pin or a clock
# gate's enable.
define eco_compare
	mkdir -p $(3)/changes
	python3 scripts/remove_output_ports.py $(1) $(3)/changes/patched.v $(EQUIV_REMOVED)
	python3 scripts/remove_output_ports.py $(2) $(3)/changes/routed.v $(EQUIV_REMOVED)
	sed -e '/^\#/d' -e 's|@TOP@|$(DESIGN_TOP)|g' -e "s|@LIBS@|$(EQUIV_LIBS)|" \
	  -e 's|@THREADS@|$(ECO_THREADS)|' -e 's|@WALL@|$(ECO_WALL_S)|' -e 's|@NAME@|$(4)|g' \
	  tools/eco_changes.yaml > $(3)/changes/$(4).yaml
	cd "$$(realpath $(3))" && eqcheck --config changes/$(4).yaml > changes/$(4).out 2>&1; \
	  status=$$?; \
	  tail -n 2 changes/$(4).out; \
	  test $$status -eq 0 -o $$status -eq 2 || exit $$status
	python3 -c 'import json, sys; \
	  report = json.load(open(sys.argv[1])); \
	  points = [item for reason in report["reasons"] if reason["code"] == "points-left" \
	            for item in reason["objects"]]; \
	  open_points = [reason for reason in report["reasons"] if reason["code"] != "points-left"]; \
	  sys.exit(f"error: the check did not end in a list of points: {open_points}") \
	    if report["exit_code"] != 0 and not points else None; \
	  [print(*item.split(" ", 1)[1].rsplit(":", 1)) for item in points]' \
	  $(3)/changes/$(4).json > $(3)/changes/$(4).txt
	wc -l < $(3)/changes/$(4).txt
endef

# ============================================================================
# Layout steps
# ============================================================================
# Runs eco/eco1/$(1).tcl on the ECO's flow folder $(2), from the routed
# database $(3) of release 1.0 and the edits $(4).
define eco_step
	mkdir -p $(2)/logs $(2)/reports
	FLOW_BUILD=$(abspath $(2)) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) \
	PNR_HOOKS=$(abspath $(PNR_HOOKS)) \
	ECO_HOOKS=$(abspath $(ECO_HOOKS)) \
	ECO_START_DB=$(abspath $(3)) \
	ECO_PATCH=$(abspath $(4)) \
	$(PNR) -exit eco/eco1/$(1).tcl > $(2)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(2)/logs/$(1).log; exit 1; }
	! grep -E '$(PNR_UNMATCHED)' $(2)/logs/$(1).log
	cat $(2)/reports/$(1).txt
endef

# ----------------------------------------------------------------------------
# equiv.mk
# Equivalence of the flow's last netlist with the RTL
# ----------------------------------------------------------------------------
# This file is read before the flow's make file, whose build folder it names
# in a prerequisite.
FLOW_BUILD    ?= $(BUILD)/flow

EQUIV_DIR      = $(FLOW_BUILD)/equiv
EQUIV_NETLIST ?= $(FLOW_BUILD)/7_detail_place.v
EQUIV_THREADS ?= 4
EQUIV_WALL_S  ?= 1800

# The RTL ties the scan outputs low and the netlist drives them from the
# chains, so both sides lose them.
EQUIV_REMOVED := scan_out

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
EQUIV_LIBS   = $(subst $(equiv_space),$(equiv_comma) ,$(patsubst %,'%',$(SLOW_LIBS)))

# The reference, the netlist copy and the job take seconds, so each run
# writes them anew from the RTL and netlist of the moment. The checker
# refuses inputs in its working folder and paths through a link, so it runs
# in the real build folder with its inputs one folder below, and with the
# stages of synthesis as hints. Only exit 0 is a proof: 2 is no answer,
# which can hide a real difference.
.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	test -f $(FLOW_BUILD)/stages/hints.lec \
	  || { echo "no synthesis stages in $(FLOW_BUILD)/stages: synthesize again"; exit 1; }
	mkdir -p $(EQUIV_DIR)

	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port $(EQUIV_REMOVED) \
	  --findings $(EQUIV_DIR)/ref.findings -o $(EQUIV_DIR)/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }

	python3 scripts/remove_output_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/netlist.v $(EQUIV_REMOVED)
	sed -e '/^\#/d' -e 's|@TOP@|$(DESIGN_TOP)|g' -e "s|@LIBS@|$(EQUIV_LIBS)|" \
	  -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml

	cd "$$(realpath $(FLOW_BUILD))" && eqcheck --config equiv/job.yaml > equiv/eqcheck.out 2>&1; \
	  status=$$?; \
	  grep -v 'search is at work' equiv/eqcheck.out | tail -n 8; \
	  exit $$status

# ----------------------------------------------------------------------------
# checks.mk
# The project's own checks of the final layout
# ----------------------------------------------------------------------------
OWN_CHECKS_DIR  ?= $(BUILD)/own-checks
FINAL_NETLIST   ?= $(FLOW_BUILD)/final.v
FINAL_DEF       ?= $(FLOW_BUILD)/final.def
START_DB        ?= $(FLOW_BUILD)/4_pdn.odb
CHECK_DESIGN    ?= design.json
CHECK_SDC_FUNC  ?= constraints/func.sdc
CHECK_SDC_SHIFT ?= constraints/shift.sdc
CHECK_THREADS   ?= 4

OWN_CHECKS := scan-shift reset-unknowns hold-area slvt-share clock-tree start-utilization clock-slew

# Layouts with spare cells (release 1.3 on) add spare-coverage, which also
# hands the spare figures to scan-shift.
OWN_CHECKS_EXTRA ?=
SPARE_FIGURES    ?= doc/spare_cells.toml
OWN_CHECKS_RUN    = $(strip $(OWN_CHECKS) $(OWN_CHECKS_EXTRA))
SPARE_CELLS       = $(filter spare-coverage,$(OWN_CHECKS_EXTRA))
# A layout whose later ECO took some of the spares (release 1.4 on) sets
# SPARES_USED=1, and both checks then take a connected spare as used.
SPARES_USED      ?=
SPARE_USED_FLAG   = $(if $(SPARES_USED), --allow-used)

# ============================================================================
# Views
# ============================================================================
CHECK_LEFS   := $(TECH_LEF) \
                $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
CELL_MODELS  := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_64x28.sv
RTL_MODELS   := tb/models/icg_cell.sv

# Libraries of one corner, all three thresholds, with the macros' views last.
# The macros have a typical view alone, which serves every corner.
corner_libs = $(foreach vt,LVT RVT SLVT, \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
              $(LIB_DIR)/fakeram_256x128.lib \
              $(LIB_DIR)/fakeram7_64x28.lib

# OpenROAD session of a clock check on the final DEF; a second argument
# names another script
define open_layout_check
	mkdir -p $(OWN_CHECKS_DIR)/$(1)
	CHECK_DEF=$(FINAL_DEF) \
	CHECK_LEFS="$(CHECK_LEFS)" \
	CHECK_LIBS_SS="$(call corner_libs,SS)" \
	CHECK_LIBS_TT="$(call corner_libs,TT)" \
	CHECK_LIBS_FF="$(call corner_libs,FF)" \
	CHECK_SDC=$(CHECK_SDC_FUNC) \
	CHECK_SDC_FUNC=$(CHECK_SDC_FUNC) \
	CHECK_SDC_SHIFT=$(CHECK_SDC_SHIFT) \
	CHECK_RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
	CHECK_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	CHECK_THREADS=$(CHECK_THREADS) \
	CHECK_WORK=$(OWN_CHECKS_DIR)/$(1) \
	openroad -no_init -exit scripts/$(or $(2),check_$(subst -,_,$(1))).tcl
endef

# ============================================================================
# Checks
# ============================================================================
.PHONY: own-checks own-checks-cases own-checks-spare-cases own-checks-used-spare-cases \
        $(addprefix check-,$(OWN_CHECKS) spare-coverage)

check-scan-shift:
	python3 -B scripts/check_scan_shift.py --netlist $(FINAL_NETLIST) --lef $(CHECK_LEFS) \
	  --cell-models $(CELL_MODELS) --macro-models $(MACRO_MODELS) \
	  --work $(OWN_CHECKS_DIR)/scan-shift --simulate '$(CHECK_SIM_NETLIST)'$(if $(SPARE_CELLS), \
	  --spare-figures $(SPARE_FIGURES)$(SPARE_USED_FLAG))

# The RTL and the netlist run one after the other. A case that empties
# FINAL_NETLIST or CHECK_DESIGN runs the other alone.
check-reset-unknowns:
	python3 -B scripts/check_reset_unknowns.py \
	  $(if $(CHECK_DESIGN),--design $(CHECK_DESIGN) --rtl-models $(RTL_MODELS)) \
	  $(if $(FINAL_NETLIST),--netlist $(FINAL_NETLIST) --lef $(CHECK_LEFS) --cell-models $(CELL_MODELS)) \
	  --macro-models $(MACRO_MODELS) --work $(OWN_CHECKS_DIR)/reset-unknowns \
	  --simulate-rtl '$(CHECK_SIM_RTL)' --simulate-netlist '$(CHECK_SIM_NETLIST)'

check-hold-area:
	python3 -B scripts/check_hold_area.py --netlist $(FINAL_NETLIST) --lef $(CHECK_LEFS)

check-slvt-share:
	python3 -B scripts/check_slvt_share.py --netlist $(FINAL_NETLIST) --lef $(CHECK_LEFS)

check-clock-tree:
	$(call open_layout_check,clock-tree)

check-clock-slew:
	$(call open_layout_check,clock-slew)

# Where the clock-slew check's worst figure comes from (a report, no verdict)
.PHONY: report-clock-slew
report-clock-slew:
	$(call open_layout_check,report-clock-slew,report_clock_slew)

check-start-utilization:
	CHECK_START_DB=$(START_DB) $(CHECK_DB_READER) scripts/check_start_utilization.tcl

check-spare-coverage:
	python3 -B scripts/check_spare_coverage.py --def $(FINAL_DEF) --lef $(CHECK_LEFS) --figures $(SPARE_FIGURES)$(SPARE_USED_FLAG)

# Every check runs, and the table gives each verdict and figure.
# The checks read the final layout, so it is built before they start.
own-checks: $(FLOW_BUILD)/10_final.odb
	mkdir -p $(OWN_CHECKS_DIR)
	for check in $(OWN_CHECKS_RUN); do \
	  $(MAKE) --no-print-directory check-$$check > $(OWN_CHECKS_DIR)/$$check.log 2>&1; \
	  echo $$? > $(OWN_CHECKS_DIR)/$$check.status; \
	done
	python3 -B scripts/own_checks_table.py $(OWN_CHECKS_DIR) $(OWN_CHECKS_RUN)

# make signoff-1.0 runs the own checks beside the sign-off command.
.PHONY: signoff-1.0
signoff-1.0: own-checks

# ============================================================================
# Bad inputs
# ============================================================================
# Each sed case names its check and the message with which it must fail, and
# changes a copy of the final netlist, of the RTL or of the constraints. The
# last two cases give a check a database of the wrong stage.
OWN_CASES_DIR := $(OWN_CHECKS_DIR)/cases
OWN_CASES     := $(wildcard tests/cases/own_*.sed)
PLACED_DEF    ?= $(FLOW_BUILD)/7_detail_place.def

# $(call expect_failure,CHECK,CASE,MESSAGE,VARIABLES)
define expect_failure
	if $(MAKE) --no-print-directory check-$(1) $(4) OWN_CHECKS_DIR=$(OWN_CASES_DIR)/$(2) \
	    > $(OWN_CASES_DIR)/$(2).log 2>&1; then \
	  echo "$(2): passed, but must fail"; exit 1; \
	elif ! grep -qF "$(3)" $(OWN_CASES_DIR)/$(2).log; then \
	  echo "$(2): failed without '$(3)'"; tail -n 5 $(OWN_CASES_DIR)/$(2).log; exit 1; \
	fi; \
	echo "$(2): $$(grep -F "$(3)" $(OWN_CASES_DIR)/$(2).log | head -n 1)"
endef

own-checks-cases:
	mkdir -p $(OWN_CASES_DIR)
	for recipe in $(OWN_CASES); do \
	  name=$$(basename $$recipe .sed); \
	  check=$$(sed -n 's/^# check: //p' $$recipe); \
	  expect=$$(sed -n 's/^# expect: //p' $$recipe); \
	  target=$$(sed -n 's/^# file: //p' $$recipe); \
	  copy=$(OWN_CASES_DIR)/$$name.input; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  case $$name in \
	    *.netlist) \
	      original=$(FINAL_NETLIST); changed=$$copy/final.v; \
	      variables="FINAL_NETLIST=$$changed CHECK_DESIGN=" ;; \
	    *.rtl) \
	      cp -r design.json rtl $$copy; original=$$target; changed=$$copy/$$target; \
	      variables="CHECK_DESIGN=$$copy/design.json FINAL_NETLIST=" ;; \
	    *.constraints) \
	      cp -r constraints $$copy; original=$$target; changed=$$copy/$$target; \
	      variables="CHECK_SDC_FUNC=$$copy/$(CHECK_SDC_FUNC) CHECK_SDC_SHIFT=$$copy/$(CHECK_SDC_SHIFT)" ;; \
	    *) echo "$$name: unknown kind of case"; exit 1 ;; \
	  esac; \
	  sed -f $$recipe $$original > $$changed || exit 1; \
	  if cmp -s $$original $$changed; then echo "$$name: the recipe changes nothing"; exit 1; fi; \
	  $(call expect_failure,$$check,$$name,$$expect,$$variables); \
	done
	$(call expect_failure,clock-tree,own_clock_tree_placed,insertion,FINAL_DEF=$(PLACED_DEF))
	$(call expect_failure,start-utilization,own_start_before_swap,outside 53%,START_DB=$(FLOW_BUILD)/2_floorplan.odb)

# Spare-cell cases, on copies of a final DEF and netlist that hold spares.
# Each case of scripts/spare_cases.py makes one fault. The chain cut is a
# copy of the netlist case above that passes over spare flops; the case
# itself stays as it is, since ECO 1's copy holds tests/ and a change there
# would rebuild ECO 1 and 2.
CHAIN_CUT := eco/eco3/chain_cut.netlist.sed

# $(call spare_case,CASE,SUFFIX,CHECK,MESSAGE) with SUFFIX def or v
spare_case_name     = own_spare_$(subst -,_,$(1))
spare_case_original = $(if $(filter v,$(2)),$(FINAL_NETLIST),$(FINAL_DEF))
spare_case_copy     = $(OWN_CASES_DIR)/$(call spare_case_name,$(1)).input/final.$(2)
spare_case_variable = $(if $(filter v,$(2)),FINAL_NETLIST,FINAL_DEF)

define spare_case
	rm -rf $(dir $(call spare_case_copy,$(1),$(2)))
	mkdir -p $(dir $(call spare_case_copy,$(1),$(2)))
	python3 -B scripts/spare_cases.py $(1) --input $(call spare_case_original,$(1),$(2)) \
	  --out $(call spare_case_copy,$(1),$(2)) --lef $(CHECK_LEFS) --figures $(SPARE_FIGURES)
	if cmp -s $(call spare_case_original,$(1),$(2)) $(call spare_case_copy,$(1),$(2)); then \
	  echo "$(call spare_case_name,$(1)): the recipe changes nothing"; exit 1; \
	fi
	$(call expect_failure,$(3),$(call spare_case_name,$(1)),$(4), \
	  $(call spare_case_variable,$(1),$(2))=$(call spare_case_copy,$(1),$(2)) OWN_CHECKS_EXTRA=spare-coverage)
endef

own-checks-spare-cases:
	mkdir -p $(OWN_CASES_DIR)
	$(call spare_case,gap,def,spare-coverage,beyond the radius)
	$(call spare_case,input-live,def,spare-coverage,not tied low)
	$(call spare_case,output-net,def,spare-coverage,output connected)
	$(call spare_case,count,def,spare-coverage,count differs)
	$(call spare_case,flop-input,v,scan-shift,spare flop input not tied low)
	rm -rf $(OWN_CASES_DIR)/own_spare_chain_cut.input
	mkdir -p $(OWN_CASES_DIR)/own_spare_chain_cut.input
	sed -f $(CHAIN_CUT) $(FINAL_NETLIST) > $(OWN_CASES_DIR)/own_spare_chain_cut.input/final.v
	if cmp -s $(FINAL_NETLIST) $(OWN_CASES_DIR)/own_spare_chain_cut.input/final.v; then \
	  echo "own_spare_chain_cut: the recipe changes nothing"; exit 1; \
	fi
	$(call expect_failure,scan-shift,own_spare_chain_cut,$$(sed -n 's/^# expect: //p' $(CHAIN_CUT)), \
	  FINAL_NETLIST=$(OWN_CASES_DIR)/own_spare_chain_cut.input/final.v OWN_CHECKS_EXTRA=spare-coverage)

# Spare-cell cases of a layout whose ECO took spares, run with SPARES_USED=1.
# A used spare may have changed threshold, so the final DEF itself must first
# pass the count clause.
USED_COUNT_LOG = $(OWN_CASES_DIR)/own_spare_used_count.log

own-checks-used-spare-cases:
	test -n "$(SPARES_USED)" || { echo "$@ needs SPARES_USED=1"; exit 1; }
	mkdir -p $(OWN_CASES_DIR)
	$(MAKE) --no-print-directory check-spare-coverage OWN_CHECKS_EXTRA=spare-coverage > $(USED_COUNT_LOG) 2>&1; \
	if grep -q "^count differs" $(USED_COUNT_LOG) \
	    || ! grep -q "^FIGURE spare_cells_used_threshold_swapped" $(USED_COUNT_LOG); then \
	  echo "own_spare_used_count: the final DEF fails the count clause"; tail -n 12 $(USED_COUNT_LOG); exit 1; \
	fi; \
	echo "own_spare_used_count: $$(grep "^FIGURE spare_cells_used_threshold_swapped" $(USED_COUNT_LOG))"; \
	grep "^VERDICT" $(USED_COUNT_LOG)
	$(call spare_case,unused-threshold,def,spare-coverage,count differs)
	$(call spare_case,used-drive,def,spare-coverage,count differs)

# ============================================================================
# Analysis
# ============================================================================
# Drop maps of the rails from a whole sign-off run, and the synthesized cells
# by unit. Neither judges anything: they feed the run records.
ANALYSIS_DIR ?= $(BUILD)/analysis
IR_RUN       ?= $(SIGNOFF_OUT)
IR_LABEL     ?= final layout
IR_SCALE_MV  ?= 27

.PHONY: drop-map cell-breakdown

drop-map:
	python3 -B scripts/drop_map.py $(IR_RUN)/ir --out $(ANALYSIS_DIR)/drop_map \
	  --def $(IR_RUN)/layout/final.def --lef $(MACRO_LEFS) \
	  --label "$(IR_LABEL)" --scale-mv $(IR_SCALE_MV)

cell-breakdown:
	mkdir -p $(ANALYSIS_DIR)
	python3 -B scripts/cell_breakdown.py --netlist $(FLOW_BUILD)/1_synth.v --liberty $(SLOW_LIBS) \
	  --report $(FLOW_BUILD)/reports/synth_cells.txt --out $(ANALYSIS_DIR)/cell_breakdown.rst

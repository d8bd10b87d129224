# ----------------------------------------------------------------------------
# checks.mk
# Floorplan and scan checks of the placed layout
# ----------------------------------------------------------------------------
CHECKS_DIR     = $(BUILD)/checks
PLACED_DEF     = $(FLOW_BUILD)/7_detail_place.def
SYNTH_NETLIST  = $(FLOW_BUILD)/1_synth.v
FLOOR_CASES    = $(wildcard tests/cases/floorplan_*.sed)

# $(call check_floorplan,DEF,SETTINGS)
check_floorplan = python3 scripts/check_floorplan.py --def $(1) --settings $(2) \
                    --netlist $(SYNTH_NETLIST) --lef-dir $(PLATFORM_DIR)/lef

.PHONY: check-floorplan check-floorplan-cases

check-floorplan: $(PLACED_DEF)
	$(call check_floorplan,$(PLACED_DEF),flow/settings.tcl)

# ============================================================================
# Bad inputs
# ============================================================================
# Each case is a sed script for a copy of the placed DEF or of the settings.
# Its first line names a message, and the check must fail with it.
check-floorplan-cases: $(PLACED_DEF)
	mkdir -p $(CHECKS_DIR)
	for recipe in $(FLOOR_CASES); do \
	  name=$$(basename $$recipe .sed); \
	  expect=$$(sed -n '1s/^# expect: //p' $$recipe); \
	  def=$(PLACED_DEF); settings=flow/settings.tcl; \
	  case $$name in \
	    *.def)      def=$(CHECKS_DIR)/$$name;      sed -f $$recipe $(PLACED_DEF) > $$def ;; \
	    *.settings) settings=$(CHECKS_DIR)/$$name; sed -f $$recipe flow/settings.tcl > $$settings ;; \
	  esac; \
	  if $(call check_floorplan,$$def,$$settings) > $(CHECKS_DIR)/$$name.log 2>&1; then \
	    echo "$$name: passed, but must fail"; exit 1; \
	  elif ! grep -qF "$$expect" $(CHECKS_DIR)/$$name.log; then \
	    echo "$$name: failed without '$$expect'"; cat $(CHECKS_DIR)/$$name.log; exit 1; \
	  fi; \
	  echo "$$name: $$(grep -F "$$expect" $(CHECKS_DIR)/$$name.log | head -n 1)"; \
	done

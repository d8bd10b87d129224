# ----------------------------------------------------------------------------
# Makefile
# Build, simulation, model and flow targets of the bridge
# ----------------------------------------------------------------------------
SHELL := /bin/bash
BUILD ?= build

.PHONY: help
help:
	@echo "make test             bench, coverage and mutants through sign-off"
	@echo "make model            protocol models"
	@echo "make place            flow through detailed placement"
	@echo "make equiv            placed netlist proved equal to the RTL"
	@echo "make check-floorplan  placed layout against the floorplan and scan targets"
	@echo "make views            hand-off views of the routed block"
	@echo "make signoff          every stage, and the sign-off of release 1.4"
	@echo "make signoff-1.0      every stage of release 1.0 and its whole sign-off run"
	@echo "make signoff-1.1      every stage of release 1.1 and its whole sign-off run"

# Tool commands and options
include tools/tools.mk

# Simulation and bench
-include tb/bench.mk

# Protocol models
-include murphi/murphi.mk

# Flow stages
-include flow/flow.mk

# Floorplan and scan checks of the placed layout
-include flow/checks.mk

# The project's own checks of the final layout
include scripts/checks.mk

# Hand-off views of the routed block
-include flow/views.mk

# ECO 1 on the routed block
-include eco/eco.mk

# The 1200 MHz grade, ECO 2 on release 1.1
-include eco/grade.mk

# Spare cells, ECO 3 on the grade
-include eco/spare.mk

# The repairs of release 1.4, ECO 4 on release 1.3
-include eco/repair.mk

# ============================================================================
# Tests
# ============================================================================
# The bench on the RTL, its coverage and its mutants, as sign-off judges them.
# TEST_MUTANTS=no leaves the mutants out while the bench itself fails.
SIGNOFF_CONFIG := signoff/sivash_dcb.toml
TEST_MUTANTS   ?= yes
comma          := ,
TEST_CHECKS     = lock,design,bench,coverage$(if $(filter yes,$(TEST_MUTANTS)),$(comma)mutants)
TEST_OUT       ?= $(BUILD)/signoff-test

.PHONY: test
test:
	signoff run $(SIGNOFF_CONFIG) --only $(TEST_CHECKS) --out $(TEST_OUT)

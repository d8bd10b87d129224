# ----------------------------------------------------------------------------
# Makefile
# Build, simulation, model and flow targets of the bridge
# ----------------------------------------------------------------------------
SHELL := /bin/bash
BUILD ?= build

.PHONY: help
help:
	@echo "make test      bench, coverage and mutants through sign-off"
	@echo "make model     protocol models"
	@echo "make place     flow through detailed placement"
	@echo "make signoff   every stage and the whole sign-off run"

# Tool commands and options
include tools/tools.mk

# Simulation and bench
-include tb/bench.mk

# Protocol models
-include murphi/murphi.mk

# Flow stages
-include flow/flow.mk

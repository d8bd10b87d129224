# ----------------------------------------------------------------------------
# tools.mk
# Tool commands and options, one include per tool
# ----------------------------------------------------------------------------
TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

-include $(TOOLS_DIR)sim.mk
-include $(TOOLS_DIR)synth.mk
-include $(TOOLS_DIR)pnr.mk
-include $(TOOLS_DIR)equiv.mk
-include $(TOOLS_DIR)checks.mk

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
-include $(TOOLS_DIR)views.mk

# Commands that the project runs and does not install
TOOL_COMMANDS := signoff gatesyn laypnr eqcheck poppy

.PHONY: tools-present
tools-present:
	@for command in $(TOOL_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "error: $$command is not installed"; exit 1; }; \
	done

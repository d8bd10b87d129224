# ----------------------------------------------------------------------------
# sim.mk
# Simulator commands and options for the testbench
# ----------------------------------------------------------------------------

# ============================================================================
# Two-state build and runs
# ============================================================================
# Poppy compiles the bench in its Verilator-compatible mode, as sign-off
# builds it with Verilator, so one binary serves every run.
SIM_COMPILE       := poppy verilate
SIM_COMPILE_FLAGS := --binary --timing --timescale 1ns/1ps \
                     -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                     --x-initial unique --x-assign unique \
                     -CFLAGS -O1 -j 4

# $(call sim_compile,TOP,FILELIST,INCLUDE_DIR,OUT_DIR)
sim_compile = $(SIM_COMPILE) $(SIM_COMPILE_FLAGS) --top-module $(1) -f $(2) -I$(3) --Mdir $(4)

# $(call sim_binary,TOP,OUT_DIR)
sim_binary = $(2)/V$(1)

# Random start state of the two-state binary: $(call sim_random_start,SEED)
sim_random_start = +verilator+rand+reset+2 +verilator+seed+$(1)

# ============================================================================
# Four-state runs
# ============================================================================
SIM_FOUR_STATE := poppy sim

# $(call sim_four_state,TOP,FILELIST,INCLUDE_DIR,SEED)
sim_four_state = $(SIM_FOUR_STATE) -f $(2) -I$(3) --top $(1) --timescale 1ns/1ps --seed $(4)

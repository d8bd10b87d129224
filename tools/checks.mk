# ----------------------------------------------------------------------------
# checks.mk
# Simulator and database reader of the own checks
# ----------------------------------------------------------------------------
CHECK_SIM_THREADS ?= 4

# ============================================================================
# Four-state runs
# ============================================================================
# The scripts fill in {top} and {files}. Gate netlists run on the kit's cell
# models without their specify blocks, so every cell has zero delay.
CHECK_SIM_RTL     := poppy sim --timescale 1ns/1ps --threads $(CHECK_SIM_THREADS) --top {top} -f {files}
CHECK_SIM_NETLIST := poppy sim --timescale 1ns/1ps --threads $(CHECK_SIM_THREADS) -nospecify \
                     --top {top} -f {files}

# ============================================================================
# Layout databases
# ============================================================================
# OpenROAD cannot read the layout tool's databases, so the tool itself reads
# the one from before placement.
CHECK_DB_READER := laypnr -exit

# ----------------------------------------------------------------------------
# func_eco4.sdc
# Functional mode constraints of release 1.4
# ----------------------------------------------------------------------------
set_units -time ps -capacitance fF
set constraints_dir [file dirname [info script]]

# ==========================================================================
# Clocks
# ==========================================================================
# clk_core at 1.2 GHz and clk_fab at 600 MHz. Every other constraint is the
# functional mode's of release 1.1, read from the same files: the link and
# AXI budgets follow the periods as shares of them.
set core_period   833.3
set fab_period   1666.6
set apb_period  10000.0

source $constraints_dir/clocks.tcl
source $constraints_dir/derates.tcl

# ==========================================================================
# Mode
# ==========================================================================
# Scan is off in functional mode. Holding scan_en low times the scan flops
# and the clock gates on their functional inputs only.
set_case_analysis 0 [get_ports scan_en]

# ==========================================================================
# Ports
# ==========================================================================
# The link layer abuts the notch, so its outputs see 3 fF.
set link_load 3.0

source $constraints_dir/ports.tcl

source $constraints_dir/link.tcl
source $constraints_dir/axi.tcl
source $constraints_dir/apb.tcl
source $constraints_dir/scan.tcl

# ==========================================================================
# Asynchronous paths
# ==========================================================================
source $constraints_dir/resets.tcl
source $constraints_dir/eco4/crossings.tcl

# ==========================================================================
# Multicycle paths
# ==========================================================================
source $constraints_dir/eco4/read_buffer.tcl

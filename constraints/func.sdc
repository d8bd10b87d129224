# ----------------------------------------------------------------------------
# func.sdc
# Functional mode constraints of the bridge
# ----------------------------------------------------------------------------
set_units -time ps -capacitance fF
set constraints_dir [file dirname [info script]]

# ==========================================================================
# Clocks
# ==========================================================================
set core_period   888.9
set fab_period   1777.8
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
source $constraints_dir/crossings.tcl

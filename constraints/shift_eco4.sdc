# ----------------------------------------------------------------------------
# shift_eco4.sdc
# Scan shift mode constraints of release 1.4
# ----------------------------------------------------------------------------
set_units -time ps -capacitance fF
set constraints_dir [file dirname [info script]]

# ==========================================================================
# Clocks
# ==========================================================================
# The tester shifts at 100 MHz on every clock pin.
set core_period 10000.0
set fab_period  10000.0
set apb_period  10000.0

source $constraints_dir/clocks.tcl
source $constraints_dir/derates.tcl

# ==========================================================================
# Mode
# ==========================================================================
# scan_en has no case analysis here. It is timed as an input, so the shift
# paths, the functional paths and the clock gates' test pins are all checked.
# Held high it would stop every edge at the clock gates.

# ==========================================================================
# Ports
# ==========================================================================
# Every output, the link's too, is held to 5 fF in shift mode.
set link_load 5.0

source $constraints_dir/ports.tcl

# Each budget keeps its functional share of the clock's period.
source $constraints_dir/link.tcl
source $constraints_dir/axi.tcl
source $constraints_dir/apb.tcl
source $constraints_dir/scan.tcl

# ==========================================================================
# Asynchronous paths
# ==========================================================================
source $constraints_dir/resets.tcl
source $constraints_dir/eco4/crossings.tcl

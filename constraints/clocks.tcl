# ----------------------------------------------------------------------------
# clocks.tcl
# Clocks, their drivers and uncertainty
# ----------------------------------------------------------------------------

# ==========================================================================
# Clocks
# ==========================================================================
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab  -period $fab_period  [get_ports clk_fab]
create_clock -name pclk     -period $apb_period  [get_ports pclk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_fab pclk}]

# ==========================================================================
# Clock transitions
# ==========================================================================
# Sign-off bounds clock-pin transitions at 60 ps at its typical corner. The
# same bound here lets the tree repair and the layout checks judge it at SS
# and FF as well.
set clock_transition 60
set_max_transition -clock_path $clock_transition [all_clocks]

# ==========================================================================
# Uncertainty
# ==========================================================================
set_clock_uncertainty -setup  25 [get_clocks clk_core]
set_clock_uncertainty -setup  50 [get_clocks clk_fab]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold   10 [get_clocks {clk_core clk_fab pclk}]

# Core and fabric phase error
# clk_fab is divided outside the block and its edges land within 25 ps of
# every second clk_core edge. Both clocks are timed together with no
# exception, so a crossing is timed in one core period. An inter-clock value
# replaces the capturing clock's own, so the 25 ps is added to that here.
set phase_error 25
set_clock_uncertainty -setup [expr {50 + $phase_error}] -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_clock_uncertainty -setup [expr {25 + $phase_error}] -from [get_clocks clk_fab]  -to [get_clocks clk_core]
set_clock_uncertainty -hold  [expr {10 + $phase_error}] -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_clock_uncertainty -hold  [expr {10 + $phase_error}] -from [get_clocks clk_fab]  -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# ports.tcl
# Drivers, loads and clock references at the ports
# ----------------------------------------------------------------------------

# Drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {d2h_* h2d_* axi_* apb_* scan_* rst_*}]

# Loads
set_load $link_load [get_ports -filter "direction == output" {d2h_* h2d_*}]
set_load 10.0       [get_ports -filter "direction == output" axi_*]
set_load  5.0       [get_ports -filter "direction == output" {apb_* scan_*}]

# Clock references
# Port budgets count from each clock's mean arrival at its registers. Before
# the tree that is the clock itself, after it a register near the mean. The
# helper measures every register, so each clock is measured once here.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fab_outside  [at_mean_arrival clk_fab]
set apb_outside  [at_mean_arrival pclk]

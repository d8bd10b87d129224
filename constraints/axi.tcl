# ----------------------------------------------------------------------------
# axi.tcl
# AXI4 slave budgets on clk_fab
# ----------------------------------------------------------------------------

# The NoC router is far away, so each side keeps half the fabric period.
set axi_budget  [expr {0.50 * $fab_period}]
set axi_inputs  [get_ports -filter "direction == input"  axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]

set_input_delay  {*}$fab_outside -max $axi_budget $axi_inputs
set_input_delay  {*}$fab_outside -min 0           $axi_inputs
set_output_delay {*}$fab_outside -max $axi_budget $axi_outputs
set_output_delay {*}$fab_outside -min 0           $axi_outputs

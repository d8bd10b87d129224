# ----------------------------------------------------------------------------
# link.tcl
# Link channel budgets on clk_core
# ----------------------------------------------------------------------------

# The link layer abuts the notch, so each side keeps 40% of the core period.
set link_budget  [expr {0.40 * $core_period}]
set link_inputs  [get_ports -filter "direction == input"  {d2h_* h2d_*}]
set link_outputs [get_ports -filter "direction == output" {d2h_* h2d_*}]

set_input_delay  {*}$core_outside -max $link_budget $link_inputs
set_input_delay  {*}$core_outside -min 0            $link_inputs
set_output_delay {*}$core_outside -max $link_budget $link_outputs
set_output_delay {*}$core_outside -min 0            $link_outputs

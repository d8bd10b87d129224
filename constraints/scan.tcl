# ----------------------------------------------------------------------------
# scan.tcl
# Scan port budgets on each chain's clock
# ----------------------------------------------------------------------------

# The tester drives and strobes the scan ports in the middle of the cycle,
# so each side keeps half the period of the chain's clock (5 ns at the 10 ns
# shift period). Functional mode keeps the same share of its own periods,
# which holds the chain ends close to their ports.
set scan_share 0.50

# Chains
# 0 to 15 on clk_core, 16 to 18 on clk_fab, 19 on pclk.
foreach {period outside first last} [list \
    $core_period $core_outside  0 15 \
    $fab_period  $fab_outside  16 18 \
    $apb_period  $apb_outside  19 19] {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits $bit
    }
    set chain_inputs  [get_ports [lmap bit $bits {format {scan_in[%d]} $bit}]]
    set chain_outputs [get_ports [lmap bit $bits {format {scan_out[%d]} $bit}]]
    set scan_budget   [expr {$scan_share * $period}]

    set_input_delay  {*}$outside -max $scan_budget $chain_inputs
    set_input_delay  {*}$outside -min 0            $chain_inputs
    set_output_delay {*}$outside -max $scan_budget $chain_outputs
    set_output_delay {*}$outside -min 0            $chain_outputs
}

# Shift enable
# scan_en reaches every domain. All clocks share one 10 ns edge in shift, so
# it is timed from clk_core alone.
set enable_budget [expr {$scan_share * $core_period}]

set_input_delay {*}$core_outside -max $enable_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0              [get_ports scan_en]

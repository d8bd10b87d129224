# ----------------------------------------------------------------------------
# crossings.tcl
# Bounds on the pclk crossings
# ----------------------------------------------------------------------------

# pclk is asynchronous to both other clocks. Each path across it is bounded
# by one core period without clock latency, and its hold check is dropped.
# The receiving side takes a held word at least two of its own cycles after
# the request toggle can first reach its synchronizer, so any bound under one
# receiving period leaves the word settled. One core period is under both.
set crossing_bound $core_period

# ==========================================================================
# pclk to clk_core
# ==========================================================================
set apb_launch [get_pins {
    u_apb_xing.control_request$*/CLK
    u_apb_xing.answer$*/CLK
    u_apb_xing.status_ack$*/CLK
    u_apb_xing.control_page[*]$*/CLK
    u_apb_xing.control_start$*/CLK
}]
set core_capture [get_pins {
    u_apb_xing.u_control_request_sync.first$*/D
    u_apb_xing.u_answer_sync.first$*/D
    u_apb_xing.u_status_ack_sync.first$*/D
    u_apb_xing.core_walk_page[*]$*/D
    u_apb_xing.core_walk_start$*/D
}]

# Toggles into their synchronizers, and the page and start held behind them
set_max_delay $crossing_bound -ignore_clock_latency -from $apb_launch -to $core_capture
set_false_path -hold -from $apb_launch -to $core_capture

# ==========================================================================
# clk_core to pclk
# ==========================================================================
set core_launch [get_pins {
    u_apb_xing.status_request$*/CLK
    u_apb_xing.restart$*/CLK
    u_apb_xing.status_echo$*/CLK
    u_apb_xing.status_busy$*/CLK
    u_apb_xing.status_done$*/CLK
    u_apb_xing.status_count[*]$*/CLK
}]
set apb_capture [get_pins {
    u_apb_xing.u_status_request_sync.first$*/D
    u_apb_xing.u_restart_sync.first$*/D
    u_apb_xing.received_echo$*/D
    u_apb_xing.received_busy$*/D
    u_apb_xing.received_done$*/D
    u_apb_xing.received_count[*]$*/D
}]

# Toggles into their synchronizers, and the status word held behind them
set_max_delay $crossing_bound -ignore_clock_latency -from $core_launch -to $apb_capture
set_false_path -hold -from $core_launch -to $apb_capture

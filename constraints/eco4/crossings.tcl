# ----------------------------------------------------------------------------
# crossings.tcl
# Bounds on the pclk crossings of release 1.4
# ----------------------------------------------------------------------------

# Release 1.4 sends a start and a DONE clear as separate level requests,
# and the core's DONE goes back with the restart answer. The bounds and
# their reason are release 1.0's.
set crossing_bound $core_period

# ==========================================================================
# pclk to clk_core
# ==========================================================================
set apb_launch [get_pins {
    u_apb_xing.control_request$*/CLK
    u_apb_xing.clear_request$*/CLK
    u_apb_xing.answer$*/CLK
    u_apb_xing.answer_done$*/CLK
    u_apb_xing.status_ack$*/CLK
    u_apb_xing.control_page[*]$*/CLK
}]
set core_capture [get_pins {
    u_apb_xing.u_control_request_sync.first$*/D
    u_apb_xing.u_clear_request_sync.first$*/D
    u_apb_xing.u_answer_sync.first$*/D
    u_apb_xing.u_status_ack_sync.first$*/D
    u_apb_xing.core_walk_page[*]$*/D
    u_apb_xing.core_done$*/D
}]

# Requests into their synchronizers, and the page and DONE held behind them
set_max_delay $crossing_bound -ignore_clock_latency -from $apb_launch -to $core_capture
set_false_path -hold -from $apb_launch -to $core_capture

# ==========================================================================
# clk_core to pclk
# ==========================================================================
set core_launch [get_pins {
    u_apb_xing.status_request$*/CLK
    u_apb_xing.restart$*/CLK
    u_apb_xing.status_echo$*/CLK
    u_apb_xing.status_clear_echo$*/CLK
    u_apb_xing.status_busy$*/CLK
    u_apb_xing.status_done$*/CLK
    u_apb_xing.status_count[*]$*/CLK
}]
set apb_capture [get_pins {
    u_apb_xing.u_status_request_sync.first$*/D
    u_apb_xing.u_restart_sync.first$*/D
    u_apb_xing.control_request$*/D
    u_apb_xing.clear_request$*/D
    u_apb_xing.received_busy$*/D
    u_apb_xing.received_done$*/D
    u_apb_xing.received_count[*]$*/D
}]

# Toggles into their synchronizers, and the status word held behind them
set_max_delay $crossing_bound -ignore_clock_latency -from $core_launch -to $apb_capture
set_false_path -hold -from $core_launch -to $apb_capture

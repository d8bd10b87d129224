# ----------------------------------------------------------------------------
# resets.tcl
# Bounds on the asynchronous reset pins
# ----------------------------------------------------------------------------

# Each reset pin is asynchronous to every clock. Its path into the first
# stage of its own synchronizer is bounded by one period of that stage's
# clock, counted without clock latency, and its hold check is dropped because
# a release may land in either of two cycles and the synchronizer resolves
# it. The zero input delay only gives the timer a launching clock, without
# which it reports the first stage as an unconstrained endpoint.
foreach {pin stage period outside} [list \
    rst_core_n u_core_reset $core_period $core_outside \
    rst_fab_n  u_fab_reset  $fab_period  $fab_outside  \
    rst_apb_n  u_apb_reset  $apb_period  $apb_outside] {
    set first_stage [get_pins "$stage.stage\[0\]*/D"]

    set_input_delay {*}$outside 0 [get_ports $pin]
    set_max_delay $period -ignore_clock_latency -from [get_ports $pin] -to $first_stage
    set_false_path -hold -from [get_ports $pin] -to $first_stage
}

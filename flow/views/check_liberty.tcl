# ----------------------------------------------------------------------------
# check_liberty.tcl
# Timing model read by the timer inside a test top
# ----------------------------------------------------------------------------
read_liberty $::env(VIEWS_LIBERTY)
set library [get_name [lindex [get_libs *] 0]]
puts "library $library"
puts "pins [llength [get_lib_pins $library/$::env(VIEWS_CELL)/*]]"

read_verilog $::env(VIEWS_WRAPPER)
link_design $::env(VIEWS_TOP)

# One clock-to-output path and one input hold check
create_clock -name clk_core -period 888.9 [get_ports clk_core]
set_propagated_clock [all_clocks]
set_output_delay 0 -clock clk_core [get_ports $::env(VIEWS_OUTPUT)]
set_input_delay  0 -clock clk_core [get_ports $::env(VIEWS_INPUT)]
report_checks -to [get_ports $::env(VIEWS_OUTPUT)] -format end -digits 3
report_checks -from [get_ports $::env(VIEWS_INPUT)] -path_delay min -format end -digits 3

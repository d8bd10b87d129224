# expect: over the limit
# check: clock-slew
# file: constraints/clocks.tcl
# A clock-path slew limit of 1 ps, which no tree meets.
$a\
set_max_transition -clock_path 1 [all_clocks]

# ----------------------------------------------------------------------------
# 19_route.tcl
# ECO 4 detailed route after the second round of the clock-pin slew repair
# ----------------------------------------------------------------------------
set route_from 18_slew
set route_to   19_route
source [file join [file dirname [info script]] 12_route.tcl]

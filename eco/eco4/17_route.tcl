# ----------------------------------------------------------------------------
# 17_route.tcl
# ECO 4 detailed route after the clock-pin slew repair
# ----------------------------------------------------------------------------
set route_from 16_slew
set route_to   17_route
source [file join [file dirname [info script]] 12_route.tcl]

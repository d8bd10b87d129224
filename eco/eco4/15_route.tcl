# ----------------------------------------------------------------------------
# 15_route.tcl
# ECO 4 detailed route after the repair
# ----------------------------------------------------------------------------
set route_from 14_repair
set route_to   15_route
source [file join [file dirname [info script]] 12_route.tcl]

# ----------------------------------------------------------------------------
# 18_slew.tcl
# ECO 4 second round of the clock-pin slew repair, on the routes of the first
# ----------------------------------------------------------------------------
set slew_from 17_route
set slew_to   18_slew
source [file join [file dirname [info script]] 16_slew.tcl]

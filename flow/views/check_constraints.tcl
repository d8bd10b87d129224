# ----------------------------------------------------------------------------
# check_constraints.tcl
# Worst slack of a mode's SDC on the routed netlist
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common.tcl]

if {[info exists ::env(VIEWS_CHECK_LEFS)]} {
  foreach lef $::env(VIEWS_CHECK_LEFS) {
    read_lef $lef
  }
}
read_timing_libraries $corners
read_verilog $::env(VIEWS_NETLIST)
link_design $design_top
read_spef $::env(VIEWS_SPEF)

# The flow's constraints measure the tree when they are read and are then
# propagated by the flow. A hand-off SDC must stand alone.
if {$::env(VIEWS_FLOW_SDC)} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_CHECK_SDC)
  set_propagated_clock [all_clocks]
  foreach chosen [lsort [array names ::clock_arrival::chosen]] {
    puts "reference pin $chosen"
  }
} else {
  read_sdc $::env(VIEWS_CHECK_SDC)
}

set groups [lsort [lmap clock [all_clocks] {get_name $clock}]]
lappend groups "path delay"
set file [open $::env(VIEWS_SLACK) w]
foreach corner $corners {
  foreach delay {max min} {
    foreach group $groups {
      lassign [corner_slack $group $corner $delay] worst
      puts $file [format "%-14s %-6s %-4s %s" [string map {" " _} $group] $corner $delay $worst]
    }
  }
}
close $file

# ----------------------------------------------------------------------------
# 13_route.tcl
# ECO 2 detailed route and fill
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] eco2.tcl]

set ::clock_tree_built 1
open_stage 12_repair $corners
file delete $report_dir/13_route.txt

# ============================================================================
# Detailed route
# ============================================================================
# Wires of untouched nets are kept, and only nets without wires are routed.
# A second call goes on from the first one's wires where that one stopped
# with violations left.
proc router_violations {} {
  if {![file exists $::report_dir/13_route_drc.rpt]} {
    return 0
  }
  set file [open $::report_dir/13_route_drc.rpt]
  set count [regexp -all -line {bbox = \(} [read $file]]
  close $file
  return $count
}

proc open_nets {} {
  set names {}
  foreach net [[block] getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2
        && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

set unrouted [llength [open_nets]]
set_routing_layers -signal $signal_layers
file delete $report_dir/13_route_drc.rpt
if {$unrouted > 0} {
  detailed_route -output_drc $report_dir/13_route_drc.rpt -droute_end_iter $route_end_iter -verbose 1
  if {[router_violations] > 0} {
    detailed_route -output_drc $report_dir/13_route_drc.rpt -droute_end_iter $route_end_iter -verbose 1
  }
}

# ============================================================================
# Fill
# ============================================================================
# Only where the repair stage took the fill out
set fillers 0
foreach inst [[block] getInsts] {
  if {[is_filler $inst]} {
    incr fillers
  }
}
if {$fillers == 0} {
  filler_placement $fill_cells
  global_connect
}
check_placement -report_file_name $report_dir/13_route_fill.rpt

# ============================================================================
# Checks
# ============================================================================
set drc_count [router_violations]
set open_left [open_nets]
report_lines 13_route [list \
  [format "%-30s %d" nets_routed       $unrouted] \
  [format "%-30s %d" fill_placed       [expr {$fillers == 0}]] \
  [format "%-30s %d" router_violations $drc_count] \
  [format "%-30s %d" unrouted_nets     [llength $open_left]]]
save_stage 13_route

if {[llength $open_left] > 0} {
  error "nets without wires: [lrange $open_left 0 9]"
}
if {$drc_count > 0} {
  error "$drc_count router violations left, listed in 13_route_drc.rpt"
}

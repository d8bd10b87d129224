# ----------------------------------------------------------------------------
# 12_route.tcl
# ECO 4 detailed route of the touched nets and fill
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow common.tcl]

# The repair stage's routing sources this script with its own stage names.
if {![info exists route_from]} {
  set route_from 11_edit
  set route_to   12_route
}

set ::clock_tree_built 1
open_stage $route_from $corners

# ============================================================================
# Detailed route
# ============================================================================
# The edit stage took every signal wire off, so every net is routed here.
# After the repair stage only the nets without wires are. A second call goes on from the wires of the first where that one stopped
# with violations left.
set_routing_layers -signal $signal_layers
detailed_route -output_drc $report_dir/${route_to}_drc.rpt -droute_end_iter $route_end_iter -verbose 1

proc router_violations {} {
  if {![file exists $::report_dir/${::route_to}_drc.rpt]} {
    return 0
  }
  set file [open $::report_dir/${::route_to}_drc.rpt]
  set count [regexp -all -line {bbox = \(} [read $file]]
  close $file
  return $count
}

if {[router_violations] > 0} {
  detailed_route -output_drc $report_dir/${route_to}_drc.rpt -droute_end_iter $route_end_iter -verbose 1
}

# ============================================================================
# Fill
# ============================================================================
# Release 1.3's database was written from a DEF, which keeps no rules for
# the supply pins, so they are given again before the new cells and the
# fill are connected.
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -report_file_name $report_dir/${route_to}_fill.rpt

# ============================================================================
# Checks
# ============================================================================
# Router markers left at the end
set drc_count [router_violations]

# Nets that are still open
set open_nets {}
foreach net [[block] getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}

stage_report $route_to
set file [open $report_dir/$route_to.txt a]
foreach line [list \
    [format "%-30s %d" router_violations $drc_count] \
    [format "%-30s %d" unrouted_nets     [llength $open_nets]]] {
  puts $line
  puts $file $line
}
close $file

save_stage $route_to

if {[llength $open_nets] > 0} {
  error "nets without wires: [lrange $open_nets 0 9]"
}
if {$drc_count > 0} {
  error "$drc_count router violations left, listed in ${route_to}_drc.rpt"
}

# ----------------------------------------------------------------------------
# 12_route.tcl
# ECO 4 detailed route of the touched nets and fill
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow common.tcl]

set ::clock_tree_built 1
open_stage 11_edit $corners

# ============================================================================
# Detailed route
# ============================================================================
# The edit stage took every signal wire off, so every net is routed here.
# A second call goes on from the wires of the first where that one stopped
# with violations left.
set_routing_layers -signal $signal_layers
detailed_route -output_drc $report_dir/12_route_drc.rpt -droute_end_iter $route_end_iter -verbose 1

proc router_violations {} {
  if {![file exists $::report_dir/12_route_drc.rpt]} {
    return 0
  }
  set file [open $::report_dir/12_route_drc.rpt]
  set count [regexp -all -line {bbox = \(} [read $file]]
  close $file
  return $count
}

if {[router_violations] > 0} {
  detailed_route -output_drc $report_dir/12_route_drc.rpt -droute_end_iter $route_end_iter -verbose 1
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
check_placement -report_file_name $report_dir/12_route_fill.rpt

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

stage_report 12_route
set file [open $report_dir/12_route.txt a]
foreach line [list \
    [format "%-30s %d" router_violations $drc_count] \
    [format "%-30s %d" unrouted_nets     [llength $open_nets]]] {
  puts $line
  puts $file $line
}
close $file

save_stage 12_route

if {[llength $open_nets] > 0} {
  error "nets without wires: [lrange $open_nets 0 9]"
}
if {$drc_count > 0} {
  error "$drc_count router violations left, listed in 12_route_drc.rpt"
}

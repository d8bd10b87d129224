# ----------------------------------------------------------------------------
# 9_route.tcl
# Global and detailed routing, antennas and fill
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 8_cts $corners

# ============================================================================
# Global route
# ============================================================================
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# The route stops on overflow, after writing the congestion report.
global_route -congestion_report_file $report_dir/9_route_congestion.rpt
estimate_parasitics -global_routing

# Port budgets follow the tree on the routed estimates.
read_constraints
estimate_parasitics -global_routing

# Repair at global route
# Routed wires load some nets more than the placement estimate did. Slew is
# repaired with a margin, since extraction adds to it again. The timer gives
# no slew on the scan_en tree while the constraints hold it at 0, so it is let
# free for that repair, and again for hold as in the tree stage. Hold moves
# at the fast corner by a few ps and is repaired without the tree stage's
# margin. The nets are then routed again.
unset_case_analysis [get_ports $case_ports]
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
set_case_analysis 0 [get_ports $case_ports]
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
unset_case_analysis [get_ports $case_ports]
repair_timing -hold -hold_margin $route_hold_margin
set_case_analysis 0 [get_ports $case_ports]
set_dont_use $hold_cells
detailed_placement
check_placement -report_file_name $report_dir/9_route_placement.rpt
global_route -congestion_report_file $report_dir/9_route_congestion.rpt
estimate_parasitics -global_routing

report_checks -path_delay max -group_path_count $path_report_count \
  -fields {fanout capacitance slew input_pin net} -digits 1 > $report_dir/9_route_global_setup.rpt
report_checks -path_delay min -group_path_count $path_report_count \
  -fields {fanout capacitance slew input_pin net} -digits 1 > $report_dir/9_route_global_hold.rpt
stage_report 9_route_global
corner_report 9_route_global

# ============================================================================
# Antennas
# ============================================================================
# The kit's technology file has no antenna rules, so this finds nothing
# unless the rules are added.
set antenna_count [check_antennas -report_file $report_dir/9_route_antennas.rpt]
if {$antenna_count > 0} {
  repair_antennas -jumper_only
  set antenna_count [check_antennas -report_file $report_dir/9_route_antennas.rpt]
}

# ============================================================================
# Detailed route
# ============================================================================
detailed_route -output_drc $report_dir/9_route_drc.rpt -droute_end_iter $route_end_iter -verbose 1

# ============================================================================
# Fill
# ============================================================================
filler_placement $fill_cells
global_connect
check_placement -report_file_name $report_dir/9_route_fill.rpt

# ============================================================================
# Checks
# ============================================================================
# Router markers left at the end
set drc_count 0
if {[file exists $report_dir/9_route_drc.rpt]} {
  set file [open $report_dir/9_route_drc.rpt]
  set drc_count [regexp -all -line {bbox = \(} [read $file]]
  close $file
}

# The notch is the die's northeast quarter
set notch_high [microns [[[block] getDieArea] xMax]]
set notch_low  [expr {$notch_high / 2.0}]

# No wire, via or strap may enter the notch. A shape on its edge is allowed,
# as the link pins end there.
proc in_notch {x0 y0 x1 y1} {
  set low  [dbu $::notch_low]
  set high [dbu $::notch_high]
  return [expr {$x1 > $low && $y1 > $low && $x0 < $high && $y0 < $high}]
}

set intruders {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [[block] getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend intruders "[$net getName] (strap)"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[in_notch [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      lappend intruders [$net getName]
      break
    }
  }
}

stage_report 9_route
corner_report 9_route
set file [open $report_dir/9_route.txt a]
foreach line [list \
    [format "%-30s %d" antenna_violations $antenna_count] \
    [format "%-30s %d" router_violations  $drc_count] \
    [format "%-30s %d" notch_intruders    [llength $intruders]]] {
  puts $line
  puts $file $line
}
close $file

save_stage 9_route

if {[llength $intruders] > 0} {
  error "nets in the notch: [lrange $intruders 0 9]"
}
if {$drc_count > 0} {
  error "$drc_count router violations left, listed in 9_route_drc.rpt"
}

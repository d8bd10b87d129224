# ----------------------------------------------------------------------------
# 7_detail_place.tcl
# Port buffers, repair, legal placement and placed timing
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

open_stage 6_scan_stitch
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================
# buffer_ports leaves out clock ports and ports under case analysis, so
# scan_en gets its buffer by hand, and -case_ports has repair build its tree.
buffer_ports
foreach port_name $case_ports {
  set pin [lindex [[[block] findBTerm $port_name] getBPins] 0]
  set box [$pin getBBox]
  insert_buffer -buffer_cell $port_buffer_cell -net $port_name \
    -location [list [microns [$box xCenter]] [microns [$box yCenter]]] \
    -buffer_name ${port_name}_port_buffer -net_name ${port_name}_buffered
}
repair_design -case_ports
if {$setup_repair} {
  repair_timing -setup -setup_margin $setup_margin
}

# ============================================================================
# Legal placement
# ============================================================================
detailed_placement
improve_placement
check_placement -report_file_name $report_dir/7_detail_place_placement.rpt
estimate_parasitics -placement

# Crowded places from a trial route, for a look before any setting changes
check_routability -allow_congestion -report_file $report_dir/7_detail_place_congestion.rpt

# ============================================================================
# Timing at the slow corner
# ============================================================================
report_checks -path_delay max -group_path_count $path_report_count \
  -fields {fanout capacitance slew input_pin net} -digits 1 \
  > $report_dir/7_detail_place_paths.rpt
report_failing_paths -bits -file $report_dir/7_detail_place_failing.json

# Worst paths per clock with their units and logic depth, for the owners of
# the RTL. Bits of one register are reported together, each group with its
# worst slack and deepest logic. The unit is the first level of the
# register's name, and a port is its own unit.
proc unit_of {name} {
  return [lindex [split $name .] 0]
}

proc register_of {pin_name} {
  set name [lindex [split $pin_name /] 0]
  regsub {\$_.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

set table [open $report_dir/7_detail_place_depth.txt w]
puts $table [format "%-9s %8s %5s %5s  %-14s %-14s %s" \
               clock slack ends logic start_unit end_unit "start -> end"]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set ends [find_timing_paths -path_delay max -path_group $clock \
              -group_path_count $depth_path_count -endpoint_path_count 1 -sort_by_slack]
  set groups [dict create]
  foreach end $ends {
    set logic 0
    foreach point [lrange [get_property $end points] 1 end] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {[get_property $pin direction] ne "output" || $cell eq ""} {
        continue
      }
      set lib_cell [get_property $cell liberty_cell]
      if {$lib_cell ne "" && $lib_cell ne "NULL" \
          && ![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
        incr logic
      }
    }
    set start [register_of [get_full_name [get_property $end startpoint]]]
    set stop  [register_of [get_full_name [get_property $end endpoint]]]
    set key   [list $start $stop]
    set slack [get_property $end slack]
    if {[dict exists $groups $key]} {
      lassign [dict get $groups $key] worst count deepest
      dict set groups $key [list [expr {min($worst, $slack)}] [incr count] [expr {max($deepest, $logic)}]]
    } else {
      dict set groups $key [list $slack 1 $logic]
    }
  }
  set rows {}
  dict for {key value} $groups {
    lappend rows [concat $value $key]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$path_report_count - 1}]] {
    lassign $row worst count deepest start stop
    puts $table [format "%-9s %8.1f %5d %5d  %-14s %-14s %s -> %s" $clock $worst $count $deepest \
                   [unit_of $start] [unit_of $stop] $start $stop]
  }
}
close $table

stage_report 7_detail_place
save_stage 7_detail_place 1 1

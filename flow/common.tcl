# ----------------------------------------------------------------------------
# common.tcl
# Loading, saving and reporting shared by the stages
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

set build_dir   $::env(FLOW_BUILD)
set report_dir  $build_dir/reports
file mkdir $report_dir

# ============================================================================
# Loading and saving
# ============================================================================
proc read_timing_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::wire_rc_script
  set_dont_use $::dont_use_cells
}

proc open_stage {previous} {
  set_thread_count $::thread_count
  read_timing_libraries
  read_db $::build_dir/$previous.odb
  read_constraints
}

# A DEF goes with the database where a picture or sign-off reads the layout,
# and a netlist where the equivalence check reads it.
proc save_stage {name {with_def 0} {with_netlist 0}} {
  write_db $::build_dir/$name.odb
  if {$with_def} {
    write_def $::build_dir/$name.def
  }
  if {$with_netlist} {
    write_verilog $::build_dir/$name.v
  }
}

# ============================================================================
# Queries
# ============================================================================
proc block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc is_macro {inst} {
  return [string equal [[$inst getMaster] getType] BLOCK]
}

proc is_physical_only {inst} {
  set type [[$inst getMaster] getType]
  return [expr {[string match CORE_WELLTAP $type] || [string match CORE_SPACER $type] \
                || [string match ENDCAP* $type]}]
}

# Area of the die outline, which may be a polygon. The points come as
# {x y} lists in database units.
proc outline_area {} {
  set points [[[block] getDieAreaPolygon] getPoints]
  set count [llength $points]
  set twice 0.0
  for {set i 0} {$i < $count} {incr i} {
    set a [lindex $points $i]
    set b [lindex $points [expr {($i + 1) % $count}]]
    lassign $a ax ay
    lassign $b bx by
    set twice [expr {$twice + [microns $ax] * [microns $by] - [microns $bx] * [microns $ay]}]
  }
  return [expr {abs($twice) / 2.0}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ============================================================================
# Stage report
# ============================================================================
# Worst setup slack, total negative slack and failing endpoints of one path
# group, in the SDC's unit (ps). A group without paths gives "none".
proc group_slack {group} {
  if {[catch {find_timing_paths -path_delay max -path_group [list $group] \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0} ends]} {
    set ends {}
  }
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  if {[catch {find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1} worst]
      || [llength $worst] == 0} {
    return [list none $total [llength $ends]]
  }
  return [list [format %.1f [get_property [lindex $worst 0] slack]] $total [llength $ends]]
}

# Prints and keeps utilization, cell count, SLVT share and setup slack per
# clock and for the bounded crossings. Utilization counts cells and macros
# over the L, without taps, as the outline was sized.
proc stage_report {name} {
  set cells      0
  set slvt       0
  set cell_area  0.0
  set tap_area   0.0
  set macro_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[is_macro $inst]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[is_physical_only $inst]} {
      set tap_area [expr {$tap_area + [master_area $master]}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + [master_area $master]}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set outline_area [outline_area]

  set lines {}
  lappend lines [format "%-30s %s"   stage            $name]
  lappend lines [format "%-30s %d"   cells            $cells]
  lappend lines [format "%-30s %.1f" cell_area_um2    $cell_area]
  lappend lines [format "%-30s %.1f" macro_area_um2   $macro_area]
  lappend lines [format "%-30s %.1f" tap_area_um2     $tap_area]
  lappend lines [format "%-30s %.1f" outline_area_um2 $outline_area]
  lappend lines [format "%-30s %.1f" utilization_pct \
                   [expr {100.0 * ($cell_area + $macro_area) / $outline_area}]]
  lappend lines [format "%-30s %.1f" slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]]

  set groups {}
  foreach clock [all_clocks] {
    lappend groups [get_name $clock]
  }
  foreach group [concat [lsort $groups] [list "path delay"]] {
    set label [string map {" " _} $group]
    lassign [group_slack $group] worst total failing
    lappend lines [format "%-30s %s"   worst_slack_${label}_ps $worst]
    lappend lines [format "%-30s %.1f" tns_${label}_ps         $total]
    lappend lines [format "%-30s %d"   failing_${label}        $failing]
  }

  set file [open $::report_dir/$name.txt w]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}

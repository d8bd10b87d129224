# ----------------------------------------------------------------------------
# common.tcl
# Loading, saving and reporting shared by the stages
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

# Options of the layout tool's own
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

set build_dir   $::env(FLOW_BUILD)
set report_dir  $build_dir/reports
file mkdir $report_dir

# ============================================================================
# Loading and saving
# ============================================================================
# Stages up to placement time the slow corner alone. From the clock trees on
# both corners are loaded, each with its own libraries.
proc read_timing_libraries {{corners slow}} {
  if {[llength $corners] == 1} {
    foreach lib [set ::[lindex $corners 0]_libs] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Behind the tree the clocks are propagated, clock wires are priced on their
# own layer, and the port budgets count from the registers' mean arrival.
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::wire_rc_script
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_wire_rc -clock -layer $::clock_wire_layer
    set_propagated_clock [all_clocks]
  }
  set_dont_use $::dont_use_cells
}

proc open_stage {previous {corners slow}} {
  set_thread_count $::thread_count
  read_timing_libraries $corners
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

# Area of the outline: the L, which is the die's bounding square less its
# northeast quarter, the notch
proc outline_area {} {
  set die  [[block] getDieArea]
  set side_x [microns [$die dx]]
  set side_y [microns [$die dy]]
  return [expr {0.75 * $side_x * $side_y}]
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

# ============================================================================
# Clock arrivals
# ============================================================================
# Clock pins of the registers that a clock's tree serves, without the macros
# and clock gates
proc clock_sinks {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [[[ord::get_db] findMaster $master] getType] eq "BLOCK"} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Arrival of the rising edge at each pin at one corner, midway between its
# early and late arrival so that the derates cancel
proc rising_arrivals {clock corner pins} {
  set arrivals {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $arrivals] == 0} {
    error "no arrival of $clock at $corner on [llength $pins] pins"
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Insertion (latest arrival), earliest arrival, mean and skew of each clock
# at each corner, as {clock corner} -> {insertion earliest mean skew}
proc clock_tree_figures {clocks corners} {
  set figures [dict create]
  foreach clock $clocks {
    set pins [clock_sinks $clock]
    foreach corner $corners {
      set arrivals [rising_arrivals $clock $corner $pins]
      set latest   [tcl::mathfunc::max {*}$arrivals]
      set earliest [tcl::mathfunc::min {*}$arrivals]
      dict set figures [list $clock $corner] \
        [list $latest $earliest [mean $arrivals] [expr {$latest - $earliest}]]
    }
  }
  return $figures
}

# ============================================================================
# Corner report
# ============================================================================
# Worst slack, total negative slack and failing endpoints of one path group
# at one corner, for setup (max) or hold (min)
proc corner_slack {group corner delay} {
  if {[catch {find_timing_paths -path_delay $delay -path_group [list $group] -scenes $corner \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0} ends]} {
    set ends {}
  }
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  if {[catch {find_timing_paths -path_delay $delay -path_group [list $group] -scenes $corner \
                -group_path_count 1} worst] || [llength $worst] == 0} {
    return [list none $total [llength $ends]]
  }
  return [list [format %.1f [get_property [lindex $worst 0] slack]] $total [llength $ends]]
}

# Appends setup and hold per clock at each corner, and the clock trees'
# figures, to the stage report, and returns the figures.
proc corner_report {name} {
  set groups [lsort [lmap clock [all_clocks] {get_name $clock}]]
  lappend groups "path delay"
  set lines {}
  foreach corner $::corners {
    foreach {check delay} {setup max hold min} {
      foreach group $groups {
        set label [string map {" " _} $group]
        lassign [corner_slack $group $corner $delay] worst total failing
        lappend lines [format "%-30s %s"   ${check}_wns_${label}_${corner}_ps $worst]
        lappend lines [format "%-30s %.1f" ${check}_tns_${label}_${corner}_ps $total]
        lappend lines [format "%-30s %d"   ${check}_failing_${label}_${corner} $failing]
      }
    }
  }
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  set figures [clock_tree_figures $clocks $::corners]
  dict for {key values} $figures {
    lassign $key clock corner
    lassign $values latest earliest average skew
    lappend lines [format "%-30s %.1f" insertion_${clock}_${corner}_ps $latest]
    lappend lines [format "%-30s %.1f" skew_${clock}_${corner}_ps      $skew]
  }

  set file [open $::report_dir/$name.txt a]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
  return $figures
}

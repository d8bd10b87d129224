# ----------------------------------------------------------------------------
# 16_slew.tcl
# ECO 4 clock-pin slew repair on the routed block's extracted parasitics
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. eco2 eco2.tcl]
source [file join [file dirname [info script]] .. eco3 settings.tcl]
source [file join [file dirname [info script]] placement.tcl]

# The second round (18_slew.tcl) sources this script with its own stages.
if {![info exists slew_from]} {
  set slew_from 15_route
  set slew_to   16_slew
}

set ::clock_tree_built 1
open_stage $slew_from $corners
file delete $report_dir/$slew_to.txt

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/$slew_to.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/$slew_to.spef
}

read_start_state
lassign [clock_tree] tree_cells tree_nets
report_lines $slew_to [timing_lines start]

# A clock net over slew_guard at SS gets the first stronger driver that
# brings its pins, and those of its input net, to slew_target, or else the
# one that brings them lowest. The clock-slew own check reads these nets up
# to 2.5 ps above the flow's parasitics, against the constraints' 60 ps.
set slew_guard   57.0
set slew_target  54.0

# ============================================================================
# Stronger drivers
# ============================================================================
# Buffers take the tree's larger sizes. A clock gate takes its own size in
# SLVT first, then the larger gates.
set gate_sizes {ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}

proc stronger_masters {master} {
  set index [lsearch -exact $::clock_buffers $master]
  if {$index >= 0} {
    return [lrange $::clock_buffers [expr {$index + 1}] end]
  }
  if {![regexp {^(ICGx\w+)_ASAP7_75t_(R|L|SL)$} $master -> size threshold]} {
    return {}
  }
  set masters {}
  if {$threshold ne "SL"} {
    lappend masters ${size}_ASAP7_75t_SL
  }
  set index [lsearch -exact $::gate_sizes $size]
  if {$index >= 0} {
    foreach larger [lrange $::gate_sizes [expr {$index + 1}] end] {
      lappend masters ${larger}_ASAP7_75t_SL
    }
  }
  return $masters
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Worst slew on a driver's clock nets, in and out
proc driver_slew {inst scene} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $::tree_nets [$net getName]]} {
      set worst [expr {max($worst, [net_load_slew $net $scene])}]
    }
  }
  return $worst
}

# A net within the limit keeps its driver where a stronger one would lower
# the worst setup slack at SS, since it clocks its registers earlier.
set setup_step 0.05
set setup_before [worst_path_slack max slow]
set resized {}
set unmet {}
set kept {}
foreach row [clock_nets_over $tree_nets slow $slew_guard] {
  lassign $row name slew
  set inst [net_driver [[block] findNet $name]]
  if {$inst eq "NULL"} {
    lappend unmet [list $name $slew none]
    continue
  }
  set start [[$inst getMaster] getName]
  set chosen ""
  set best [driver_slew $inst slow]
  foreach master [stronger_masters $start] {
    $inst swapMaster [[ord::get_db] findMaster $master]
    set reached [driver_slew $inst slow]
    if {$reached < $best} {
      set chosen $master
      set best $reached
    }
    if {$reached <= $slew_target} {
      break
    }
  }
  if {$chosen eq ""} {
    $inst swapMaster [[ord::get_db] findMaster $start]
    lappend unmet [list $name $slew $start]
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $chosen]
  set setup [worst_path_slack max slow]
  if {$slew <= $clock_slew_limit && $setup < $setup_before - $setup_step} {
    $inst swapMaster [[ord::get_db] findMaster $start]
    lappend kept [list $name $slew $start $setup]
    continue
  }
  set setup_before $setup
  lappend resized [list [$inst getName] $start $chosen $name $slew [net_load_slew [[block] findNet $name] slow]]
}

foreach row $resized {
  puts [format "resized %-40s %-24s -> %-24s %-34s %.1f -> %.1f ps" {*}$row]
}
foreach row $unmet {
  puts [format "no stronger driver lowers %s from %.1f ps (%s)" {*}$row]
}
foreach row $kept {
  puts [format "kept %s at %.1f ps (%s): the stronger driver gives %.1f ps of setup slack" {*}$row]
}
report_lines $slew_to [list \
  [format "%-30s %d" slew_drivers_resized [llength $resized]] \
  [format "%-30s %d" slew_nets_not_lowered [llength $unmet]] \
  [format "%-30s %d" slew_drivers_kept_for_setup [llength $kept]]]
report_lines $slew_to [timing_lines resized]

# ============================================================================
# Places and wires
# ============================================================================
# A rerouted clock net takes a new path among the routed wires, and its
# far pins can read slower than on the old wire, stronger driver or not.
# A widened driver therefore keeps its right edge, where its output pin
# covers the old pin's shapes, and its output net keeps its wire. It stands
# fixed while the other cells within slew_window move aside; tree cells,
# SRAMs, taps and spares stay. A driver blocked by one of those takes the
# nearest free sites within slew_shift, and its output net is routed again.
set slew_window 10.0
set slew_shift  2.0

proc held_in_place {inst} {
  return [expr {[dict exists $::tree_cells [$inst getName]] || [string match spare_* [$inst getName]]}]
}

# Fixed and held cells beside each driver, as x ranges
proc row_obstacles {insts reach} {
  set obstacles [dict create]
  foreach other [[block] getInsts] {
    if {[is_filler $other] || ([$other getPlacementStatus] eq "PLACED" && ![held_in_place $other])} {
      continue
    }
    set box [$other getBBox]
    foreach inst $insts {
      set own [$inst getBBox]
      if {$other ne $inst && [$box yMin] < [$own yMax] && [$box yMax] > [$own yMin]
          && [$box xMax] > [$own xMin] - $reach && [$box xMin] < [$own xMax] + $reach} {
        dict lappend obstacles [$inst getName] [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $obstacles
}

# A pin's shapes in the master's frame, shifted by dx
proc pin_shapes {master pin dx} {
  set shapes {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [$box yMin] \
                        [expr {[$box xMax] + $dx}] [$box yMax]]
    }
  }
  return $shapes
}

# Whether every shape of the old master's pin, shifted by dx, lies inside
# one of the new master's
proc pin_covered {old new pin dx} {
  set cover [pin_shapes $new $pin 0]
  foreach shape [pin_shapes $old $pin $dx] {
    lassign $shape layer x_min y_min x_max y_max
    set inside 0
    foreach other $cover {
      lassign $other other_layer other_x_min other_y_min other_x_max other_y_max
      if {$layer eq $other_layer && $x_min >= $other_x_min && $x_max <= $other_x_max
          && $y_min >= $other_y_min && $y_max <= $other_y_max} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

proc same_pins {old new} {
  if {[$old getWidth] != [$new getWidth]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set pin [$mterm getName]
    if {[$new findMTerm $pin] eq "NULL" || [pin_shapes $old $pin 0] ne [pin_shapes $new $pin 0]} {
      return 0
    }
  }
  return 1
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Widened drivers and their neighbours, placed; returns the nets to route
proc place_in_place {rows} {
  set site [[[lindex [[block] getRows] 0] getSite] getWidth]
  set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
  set insts [lmap row $rows {[block] findInst [lindex $row 0]}]
  set obstacles [row_obstacles $insts [dbu [expr {$::slew_shift + 3.0}]]]
  set fixed {}
  set windows {}
  set nets [dict create]
  foreach row $rows inst $insts {
    lassign $row name start
    set old [[ord::get_db] findMaster $start]
    set new [$inst getMaster]
    lassign [$inst getLocation] x y
    set width [$new getWidth]
    set wanted [expr {$x + [$old getWidth] - $width}]
    set blocked [expr {[dict exists $obstacles $name] ? [dict get $obstacles $name] : {}}]
    set placed ""
    for {set step 0} {$step <= [dbu $::slew_shift] / $site && $placed eq ""} {incr step} {
      foreach candidate [list [expr {$wanted - $step * $site}] [expr {$wanted + $step * $site}]] {
        set clear 1
        foreach range $blocked {
          lassign $range x_min x_max
          if {$x_max > $candidate && $x_min < $candidate + $width} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set placed $candidate
          break
        }
      }
    }
    if {$placed eq ""} {
      error "no place for $name within $::slew_shift um of its right edge"
    }
    $inst setLocation $placed $y
    $inst setPlacementStatus FIRM
    lappend fixed $inst
    set output [output_pin $inst]
    set kept [expr {[lsearch -exact {R0 MX} [$inst getOrient]] >= 0
                    && [pin_covered $old $new [[$output getMTerm] getName] [expr {$x - $placed}]]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && !($kept && $iterm eq $output)} {
        dict set nets [$net getName] 1
      }
    }
    if {!$kept} {
      puts "$name: the output pin does not cover the old one, so [[$output getNet] getName] is routed again"
    }
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - [dbu $::slew_window]}] [expr {[$box yMin] - $row_height}] \
                          [expr {[$box xMax] + [dbu $::slew_window]}] [expr {[$box yMax] + $row_height}]]
  }

  set blockages [island_blockages]
  set locked {}
  set free {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set movable 0
    if {![held_in_place $inst]} {
      set box [$inst getBBox]
      foreach window $windows {
        lassign $window x_min y_min x_max y_max
        if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
          set movable 1
          break
        }
      }
    }
    if {$movable} {
      lappend free [list $inst [$inst getLocation]]
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst [concat $locked $fixed] {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach row $free {
    lassign $row inst location
    if {[$inst getLocation] ne $location} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  return [dict keys $nets]
}

# Rerouted upper tree nets keep to M5 to M7, whose resistance is lowest.
set slew_clock_layers M5-M7
set_routing_layers -signal $signal_layers -clock $slew_clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
remove_fillers
set widened {}
set nets {}
foreach row $resized {
  lassign $row name start chosen
  set old [[ord::get_db] findMaster $start]
  set new [[ord::get_db] findMaster $chosen]
  if {[$old getWidth] != [$new getWidth]} {
    lappend widened [list $name $start]
  } elseif {![same_pins $old $new]} {
    foreach iterm [[[block] findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
}
if {[llength $widened] > 0} {
  set nets [lsort -unique [concat $nets [place_in_place $widened]]]
}

# The incremental route starts after the moves, so that it routes only the
# nets named here. Each loses its wires and is joined to its pins again,
# which marks it for the route.
global_route -start_incremental
foreach name $nets {
  set net [[block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -congestion_report_file $report_dir/${slew_to}_congestion.rpt

# ============================================================================
# Checks
# ============================================================================
check_placement -report_file_name $report_dir/${slew_to}_placement.rpt

set lines [change_lines slew_]
lappend lines [format "%-30s %d" rerouted_nets [llength $nets]]
report_lines $slew_to $lines
save_stage $slew_to

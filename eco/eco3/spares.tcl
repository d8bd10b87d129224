# ----------------------------------------------------------------------------
# spares.tcl
# Procedures of the ECO 3 spare-cell placement
# ----------------------------------------------------------------------------
# Boxes are lists {x0 y0 x1 y1} in database units, binned on a 1 um grid.
set bin_size 1000

# ============================================================================
# Boxes and bins
# ============================================================================
proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc grow_box {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc boxes_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside_box {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc bin_box {name box} {
  upvar 1 $name bins
  lassign $box x0 y0 x1 y1
  for {set ix [expr {$x0 / $::bin_size}]} {$ix <= $x1 / $::bin_size} {incr ix} {
    for {set iy [expr {$y0 / $::bin_size}]} {$iy <= $y1 / $::bin_size} {incr iy} {
      dict lappend bins $ix,$iy $box
    }
  }
}

# Whether a box touches any box of a bin set
proc box_blocked {name box} {
  upvar #0 $name bins
  lassign $box x0 y0 x1 y1
  for {set ix [expr {$x0 / $::bin_size}]} {$ix <= $x1 / $::bin_size} {incr ix} {
    for {set iy [expr {$y0 / $::bin_size}]} {$iy <= $y1 / $::bin_size} {incr iy} {
      if {![dict exists $bins $ix,$iy]} {
        continue
      }
      foreach other [dict get $bins $ix,$iy] {
        if {[boxes_touch $box $other]} {
          return 1
        }
      }
    }
  }
  return 0
}

# ============================================================================
# Wires
# ============================================================================
# Shapes of a net's routed wire as {layer box}; a via is named by its cut
# layer
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [string map {M V} [[$via getBottomLayer] getName]]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    lappend shapes [list $layer [box_list [$shape getBox]]]
  }
  return $shapes
}

# M2 and M3 wire length per bin, in database units
proc add_usage {box} {
  lassign $box x0 y0 x1 y1
  if {$x1 - $x0 >= $y1 - $y0} {
    set iy [expr {(($y0 + $y1) / 2) / $::bin_size}]
    for {set ix [expr {$x0 / $::bin_size}]} {$ix <= $x1 / $::bin_size} {incr ix} {
      set from [expr {max($x0, $ix * $::bin_size)}]
      set to   [expr {min($x1, ($ix + 1) * $::bin_size)}]
      dict incr ::usage_bins $ix,$iy [expr {max(0, $to - $from)}]
    }
  } else {
    set ix [expr {(($x0 + $x1) / 2) / $::bin_size}]
    for {set iy [expr {$y0 / $::bin_size}]} {$iy <= $y1 / $::bin_size} {incr iy} {
      set from [expr {max($y0, $iy * $::bin_size)}]
      set to   [expr {min($y1, ($iy + 1) * $::bin_size)}]
      dict incr ::usage_bins $ix,$iy [expr {max(0, $to - $from)}]
    }
  }
}

proc usage_around {x y half} {
  set total 0
  for {set ix [expr {($x - $half) / $::bin_size}]} {$ix < ($x + $half) / $::bin_size} {incr ix} {
    for {set iy [expr {($y - $half) / $::bin_size}]} {$iy < ($y + $half) / $::bin_size} {incr iy} {
      if {[dict exists $::usage_bins $ix,$iy]} {
        incr total [dict get $::usage_bins $ix,$iy]
      }
    }
  }
  return $total
}

# ============================================================================
# Sites
# ============================================================================
proc decap_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

# Touching spans of one row joined into runs
proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $merged] > 0 && [lindex $merged end 1] >= $x0} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  return $merged
}

# Takes a cell's span out of its row's runs.
proc take_span {y x0 x1} {
  set left {}
  foreach run [dict get $::runs $y] {
    lassign $run r0 r1
    if {$r1 <= $x0 || $r0 >= $x1} {
      lappend left $run
      continue
    }
    if {$r0 < $x0} {
      lappend left [list $r0 $x0]
    }
    if {$r1 > $x1} {
      lappend left [list $x1 $r1]
    }
  }
  dict set ::runs $y $left
}

# Tracks of M2 within a row, as offsets from the row's base
proc m2_track_offsets {} {
  set height [[lindex [[block] getRows] 0] getSite]
  set height [$height getHeight]
  set offsets {}
  foreach grid [[block] getTrackGrids] {
    if {[[$grid getTechLayer] getName] ne "M2"} {
      continue
    }
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
      lassign [$grid getGridPatternY $index] origin count step
      lappend offsets [expr {$origin % $height}]
    }
  }
  return [lsort -integer -unique $offsets]
}

# Signal pins of a master as lists of M1 boxes, in the master's frame
proc master_pins {master} {
  if {[dict exists $::pin_cache [$master getName]]} {
    return [dict get $::pin_cache [$master getName]]
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] eq "M1"} {
          lappend boxes [box_list $geometry]
        }
      }
    }
    lappend pins $boxes
  }
  dict set ::pin_cache [$master getName] $pins
  return $pins
}
set pin_cache [dict create]

# Pin and obstruction shapes of a master on M2 and V1, which may not touch
# the grade's M2 wires and cuts
proc master_upper_shapes {master} {
  if {[dict exists $::upper_cache [$master getName]]} {
    return [dict get $::upper_cache [$master getName]]
  }
  set shapes {}
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[[$box getTechLayer] getName] in {M2 V1}} {
      lappend shapes [box_list $box]
    }
  }
  dict set ::upper_cache [$master getName] $shapes
  return $shapes
}
set upper_cache [dict create]

proc place_box {box x y height orient} {
  lassign $box x0 y0 x1 y1
  if {$orient eq "MX"} {
    return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]]
  }
  return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}

# A site serves a spare if no V1 cut of the grade lies under it, it keeps
# clear of the hot clock nets and the port nets, and each signal pin has
# free landings on M2 for a V1 cut.
proc site_serves {master x y orient} {
  set width  [$master getWidth]
  set height [$master getHeight]
  set outline [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  if {[box_blocked v1_bins $outline] || [box_blocked clear_bins $outline]} {
    return 0
  }
  foreach box [master_upper_shapes $master] {
    if {[box_blocked m2_bins [grow_box [place_box $box $x $y $height $orient] $::landing_side]]} {
      return 0
    }
  }
  foreach pin [master_pins $master] {
    set landings 0
    foreach box $pin {
      lassign [place_box $box $x $y $height $orient] px0 py0 px1 py1
      set xc [expr {($px0 + $px1) / 2}]
      foreach offset $::m2_offsets {
        set ty [expr {$y + $offset}]
        if {$ty < $py0 + 9 || $ty > $py1 - 9} {
          continue
        }
        set landing [list [expr {$xc - $::landing_reach}] [expr {$ty - $::landing_side}] \
                           [expr {$xc + $::landing_reach}] [expr {$ty + $::landing_side}]]
        if {![box_blocked m2_bins $landing]} {
          incr landings
        }
      }
    }
    if {$landings < $::landings_needed} {
      return 0
    }
  }
  return 1
}

# ============================================================================
# Grid points
# ============================================================================
# The lattice over the core, or with a region given, the centred points of
# its squares that lie inside the region
# Each side of the core is cut into whole squares no wider than the pitch,
# so that the edges lie half a square from the outer points.
proc grid_points {core pitch region} {
  lassign $core cx0 cy0 cx1 cy1
  set columns [expr {int(ceil(double($cx1 - $cx0) / $pitch))}]
  set rows    [expr {int(ceil(double($cy1 - $cy0) / $pitch))}]
  set step_x  [expr {double($cx1 - $cx0) / $columns}]
  set step_y  [expr {double($cy1 - $cy0) / $rows}]
  set start   [expr {[llength $region] ? 1.0 : 0.5}]
  set points {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set x [expr {round($cx0 + ($i + $start) * $step_x)}]
      set y [expr {round($cy0 + ($j + $start) * $step_y)}]
      if {[llength $region] == 0 || [inside_box $x $y $region]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

proc point_free {x y core keepouts} {
  if {![inside_box $x $y $core]} {
    return 0
  }
  foreach box $keepouts {
    if {[inside_box $x $y $box]} {
      return 0
    }
  }
  return 1
}

# The point itself if free, or the nearest free point within the limit
proc snap_point {point core keepouts limit} {
  lassign $point x y
  if {[point_free $x $y $core $keepouts]} {
    return $point
  }
  set step 270
  for {set distance $step} {$distance <= $limit} {incr distance $step} {
    for {set dx -$distance} {$dx <= $distance} {incr dx $step} {
      set dy [expr {$distance - abs($dx)}]
      foreach candidate [list [list [expr {$x + $dx}] [expr {$y + $dy}]] [list [expr {$x + $dx}] [expr {$y - $dy}]]] {
        if {[point_free {*}$candidate $core $keepouts]} {
          return $candidate
        }
      }
    }
  }
  return ""
}

# ============================================================================
# Clusters
# ============================================================================
# The anchor is the spot of least M2 and M3 usage near the grid point. Each
# cell, widest first, takes the free site nearest the anchor that serves it.
proc place_cluster {name point with_flop {window_um ""}} {
  lassign $point px py
  set window [dbu [expr {$window_um eq "" ? $::anchor_window : $window_um}]]
  set half   [expr {[dbu $::usage_window] / 2}]
  set anchors {}
  for {set dx -$window} {$dx <= $window} {incr dx 500} {
    for {set dy -$window} {$dy <= $window} {incr dy 500} {
      if {abs($dx) + abs($dy) <= $window} {
        set ax [expr {$px + $dx}]
        set ay [expr {$py + $dy}]
        lappend anchors [list $ax $ay [usage_around $ax $ay $half] [expr {abs($dx) + abs($dy)}]]
      }
    }
  }
  set anchors [lsort -integer -index 3 $anchors]
  set anchors [lsort -integer -index 2 $anchors]

  set cells [list [list tie $::spare_tie_cell]]
  foreach {function master count} $::spare_mix {
    if {!$with_flop && [string match SDF* $master]} {
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $function$index $master]
    }
  }
  set cells [lsort -command wider_first $cells]

  foreach anchor $anchors {
    lassign $anchor ax ay
    set saved $::runs
    set places {}
    foreach cell $cells {
      lassign $cell label master_name
      set place [find_site [[ord::get_db] findMaster $master_name] $ax $ay]
      if {$place eq ""} {
        break
      }
      lassign $place x y orient
      take_span $y $x [expr {$x + [[[ord::get_db] findMaster $master_name] getWidth]}]
      lappend places [list $label $master_name $x $y $orient]
    }
    if {[llength $places] == [llength $cells]} {
      return [create_cluster $name $places]
    }
    set ::runs $saved
  }
  return ""
}

proc wider_first {a b} {
  set wa [[[ord::get_db] findMaster [lindex $a 1]] getWidth]
  set wb [[[ord::get_db] findMaster [lindex $b 1]] getWidth]
  return [expr {$wb - $wa}]
}

# Free, serving site nearest the anchor, within the cluster's reach
proc find_site {master ax ay} {
  set width  [$master getWidth]
  set height [$master getHeight]
  set reach_x [dbu 3.0]
  set reach_y [dbu 2.5]
  set candidates {}
  dict for {y spans} $::runs {
    if {abs($y + $height / 2 - $ay) > $reach_y} {
      continue
    }
    foreach span $spans {
      lassign $span r0 r1
      set from [expr {max($r0, $ax - $reach_x - $width)}]
      set to   [expr {min($r1 - $width, $ax + $reach_x)}]
      set from [expr {$::site_x0 + (($from - $::site_x0 + $::site_step - 1) / $::site_step) * $::site_step}]
      for {set x $from} {$x <= $to} {incr x $::site_step} {
        set cost [expr {abs($x + $width / 2 - $ax) + abs($y + $height / 2 - $ay)}]
        lappend candidates [list $x $y $cost]
      }
    }
  }
  foreach candidate [lsort -integer -index 2 $candidates] {
    lassign $candidate x y
    set orient [dict get $::row_orients $y]
    if {[site_serves $master $x $y $orient]} {
      return [list $x $y $orient]
    }
  }
  return ""
}

# Takes out the fill under each cell, places the cells and ties every
# input to the cluster's tie cell. Returns the name and centre.
proc create_cluster {name places} {
  set net [odb::dbNet_create [block] ${name}_lo]
  set sum_x 0
  set sum_y 0
  foreach place $places {
    lassign $place label master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set outline [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
    set kept {}
    foreach fill [dict get $::fill_rows $y] {
      lassign $fill f0 f1 inst
      if {$f0 < [lindex $outline 2] && $f1 > $x} {
        odb::dbInst_destroy $inst
      } else {
        lappend kept $fill
      }
    }
    dict set ::fill_rows $y $kept
    set inst [odb::dbInst_create [block] $master ${name}_$label]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {$label eq "tie" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    incr sum_x [expr {$x + [$master getWidth] / 2}]
    incr sum_y [expr {$y + [$master getHeight] / 2}]
  }
  set count [llength $places]
  return [list $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $places]
}

# ============================================================================
# Coverage
# ============================================================================
# Largest Manhattan distance from a standard cell's centre to the nearest
# cluster centre, and the cell
proc worst_coverage {centres} {
  set bucket [dbu 25.0]
  set buckets [dict create]
  foreach centre $centres {
    lassign $centre x y
    dict lappend buckets [expr {$x / $bucket}],[expr {$y / $bucket}] $centre
  }
  set worst 0
  set where ""
  foreach inst [[block] getInsts] {
    if {[is_filler $inst] || [is_macro $inst] || [is_physical_only $inst]} {
      continue
    }
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set nearest ""
    for {set ix [expr {$x / $bucket - 1}]} {$ix <= $x / $bucket + 1} {incr ix} {
      for {set iy [expr {$y / $bucket - 1}]} {$iy <= $y / $bucket + 1} {incr iy} {
        if {![dict exists $buckets $ix,$iy]} {
          continue
        }
        foreach centre [dict get $buckets $ix,$iy] {
          set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
      }
    }
    if {$nearest eq ""} {
      set nearest [expr {2 * $bucket}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set where [$inst getName]
    }
  }
  return [list $worst $where]
}

proc to_microns {point} {
  return [lmap value $point {format %.2f [microns $value]}]
}

proc write_cluster_list {path clusters} {
  set file [open $path w]
  foreach cluster $clusters {
    lassign $cluster name centre places
    puts $file "$name [to_microns $centre]"
    foreach place $places {
      lassign $place label master x y orient
      puts $file "  ${name}_$label $master [to_microns [list $x $y]] $orient"
    }
  }
  close $file
}

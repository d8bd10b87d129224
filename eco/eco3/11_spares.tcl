# ----------------------------------------------------------------------------
# 11_spares.tcl
# ECO 3 spare-cell clusters on the routed grade
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. eco2 eco2.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spares.tcl]

set ::clock_tree_built 1
set_thread_count $thread_count
read_timing_libraries $corners
read_db $::env(ECO_START_DB)
read_constraints
read_spef $::env(ECO_START_SPEF)
file delete $report_dir/11_spares.txt

# ============================================================================
# Keep-outs
# ============================================================================
# Macros with their halo, and the notch with the pin-access band
set keepouts {}
foreach inst [[block] getInsts] {
  if {[is_macro $inst]} {
    lappend keepouts [grow_box [box_list [$inst getBBox]] [dbu $macro_halo]]
  }
}
foreach obstruction [[block] getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1"} {
    lappend keepouts [grow_box [box_list $box] [dbu $notch_band]]
  }
}

# Clock nets whose pins are near the slew limit, and the nets of the
# ports, whose own wire is the first load of the views' timing models
lassign [clock_tree] tree_cells tree_nets
set hot_nets [clock_nets_over $tree_nets slow $hot_clock_slew]
set clear_nets [lmap row $hot_nets {lindex $row 0}]
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial]} {
    lappend clear_nets [$net getName]
  }
}
set clear_nets [lsort -unique $clear_nets]

# The tie routing reads the same list.
set clear_bins [dict create]
set file [open $report_dir/11_spares_clear.txt w]
foreach name $clear_nets {
  puts $file "$name $clear_spacing"
  foreach shape [wire_shapes [[block] findNet $name]] {
    bin_box clear_bins [grow_box [lindex $shape 1] [dbu $clear_spacing]]
  }
}
close $file

# ============================================================================
# Wires of the grade
# ============================================================================
# V1 cuts, M2 shapes and vias that land on M2, and M2 and M3 wire length
# per bin, from every routed signal net
set v1_bins    [dict create]
set m2_bins    [dict create]
set usage_bins [dict create]
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [wire_shapes $net] {
    lassign $shape layer box
    switch -- $layer {
      V1 { bin_box v1_bins $box; bin_box m2_bins $box }
      V2 { bin_box m2_bins $box }
      M2 { bin_box m2_bins $box; add_usage $box }
      M3 { add_usage $box }
    }
  }
}

# ============================================================================
# Free sites
# ============================================================================
# Runs of fill and decap in each row, which spares may take
set decap_area_before [decap_area]
set runs      [dict create]
set fill_rows [dict create]
foreach inst [[block] getInsts] {
  if {[is_filler $inst]} {
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    dict lappend runs $y0 [list $x0 $x1]
    dict lappend fill_rows $y0 [list $x0 $x1 $inst]
  }
}
dict for {y spans} $runs {
  dict set runs $y [merge_spans $spans]
}
set row_orients [dict create]
foreach row [[block] getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set site_x0    [lindex [[lindex [[block] getRows] 0] getOrigin] 0]
set site_step  [[[lindex [[block] getRows] 0] getSite] getWidth]
set m2_offsets [m2_track_offsets]

# ============================================================================
# Grid points
# ============================================================================
set core [box_list [[block] getCoreArea]]
set points [grid_points $core [dbu $spare_pitch] {}]
set base_points [llength $points]
lassign $dense_region rx0 ry0 rx1 ry1
set dense [list [dbu $rx0] [dbu $ry0] [dbu $rx1] [dbu $ry1]]
foreach point [grid_points $core [dbu $spare_pitch] $dense] {
  lappend points $point
}
set placed_points {}
set dropped_points 0
set index 0
foreach point $points {
  set moved [snap_point $point $core $keepouts [dbu $snap_limit]]
  if {$moved eq ""} {
    incr dropped_points
  } else {
    lappend placed_points [list $moved [expr {$index < $base_points}]]
  }
  incr index
}

# ============================================================================
# Clusters
# ============================================================================
# Points of the base grid take a spare flop. Where a cluster does not fit,
# it goes without the flop, and then with its anchor sought twice as far
# from the point. Where that does not fit either, the point is dropped and
# the coverage check below decides.
set clusters {}
set crowded {}
set narrow {}
set shifted {}
foreach entry $placed_points {
  lassign $entry point base
  set name [format spare_%03d [llength $clusters]]
  set cluster [place_cluster $name $point $base]
  if {$cluster eq "" && $base} {
    set cluster [place_cluster $name $point 0]
    if {$cluster ne ""} {
      lappend narrow $name
    }
  }
  if {$cluster eq ""} {
    set cluster [place_cluster $name $point 0 [expr {2 * $anchor_window}]]
    if {$cluster ne ""} {
      lappend shifted $name
    }
  }
  if {$cluster eq ""} {
    lappend crowded [to_microns $point]
  } else {
    lappend clusters $cluster
  }
}

# ============================================================================
# Fill, decap and supply pins
# ============================================================================
filler_placement $fill_cells
global_connect
check_placement -report_file_name $report_dir/11_spares_placement.rpt
set decap_area_after [decap_area]

# ============================================================================
# Coverage and reports
# ============================================================================
set centres [lmap cluster $clusters {lindex $cluster 1}]
lassign [worst_coverage $centres] worst_distance worst_cell
write_cluster_list $report_dir/11_spares_clusters.txt $clusters

set spare_area 0.0
set spare_count 0
foreach inst [[block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
    incr spare_count
  }
}
set cell_area 0.0
foreach inst [[block] getInsts] {
  if {![is_filler $inst] && ![is_macro $inst]} {
    set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
  }
}
report_lines 11_spares [list \
  [format "%-30s %d"   grid_points        [llength $points]] \
  [format "%-30s %d"   points_dropped     $dropped_points] \
  [format "%-30s %d"   points_crowded     [llength $crowded]] \
  [format "%-30s %s"   crowded_points     [join $crowded ,]] \
  [format "%-30s %d"   clusters           [llength $clusters]] \
  [format "%-30s %s"   without_flop_room  [join $narrow ,]] \
  [format "%-30s %s"   anchor_shifted     [join $shifted ,]] \
  [format "%-30s %d"   spare_cells        $spare_count] \
  [format "%-30s %.2f" spare_area_um2     $spare_area] \
  [format "%-30s %.3f" spare_area_pct     [expr {100.0 * $spare_area / $cell_area}]] \
  [format "%-30s %.2f" decap_lost_um2     [expr {$decap_area_before - $decap_area_after}]] \
  [format "%-30s %s"   hot_clock_nets     [join [lmap row $hot_nets {format "%s %.1f" {*}$row}] ,]] \
  [format "%-30s %d"   nets_kept_clear    [llength $clear_nets]] \
  [format "%-30s %.2f" worst_distance_um  [microns $worst_distance]] \
  [format "%-30s %s"   worst_cell         $worst_cell]]
save_stage 11_spares 1

if {$worst_distance > [dbu $spare_radius]} {
  error "cell $worst_cell lies [microns $worst_distance] um from the nearest cluster"
}

# ----------------------------------------------------------------------------
# 2_floorplan.tcl
# L-shaped outline, macros, taps and pins
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

set_thread_count $thread_count
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_timing_libraries
read_verilog $build_dir/1_synth.v
link_design $design_top
read_constraints

# ============================================================================
# Outline
# ============================================================================
# S is set by the area after the scan swap, so each flop counts as its SDFH.
set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[is_macro $inst]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  foreach {flop scan} $scan_swap_map {
    if {[string match ${flop}_* $name]} {
      set master [$db findMaster [string map [list $flop $scan] $name]]
    }
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

set side [expr {sqrt(4.0 / 3.0 * ($cell_area + $macro_area) / $utilization)}]
set side [expr {round($side / $outline_step) * $outline_step}]
set half [expr {$side / 2.0}]
set m    $core_margin
puts [format "Outline: cells %.1f um2, macros %.1f um2, S %.2f um" $cell_area $macro_area $side]

# The die is the bounding square and the core is the L. The northeast
# quarter is the link layer's notch, kept free by the routing blockages below
# rather than cut out of the die, since the router takes a cut-out notch for
# an obstruction that touches every link pin on its edges.
initialize_floorplan -site $site_name \
  -die_area [list 0 0  $side 0  $side $side  0 $side] \
  -core_area [list $m $m  [expr {$side - $m}] $m  [expr {$side - $m}] [expr {$half - $m}] \
                [expr {$half - $m}] [expr {$half - $m}]  [expr {$half - $m}] [expr {$side - $m}] \
                $m [expr {$side - $m}]]
source $track_script
set_routing_layers -signal $signal_layers

# ============================================================================
# Macros
# ============================================================================
proc snap_x {x} {
  set site [microns [[[lindex [[block] getRows] 0] getSite] getWidth]]
  return [expr {$::core_margin + round(($x - $::core_margin) / $site) * $site}]
}

proc snap_y {y} {
  set row [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]
  return [expr {$::core_margin + round(($y - $::core_margin) / $row) * $row}]
}

proc bank_index {inst} {
  if {![regexp {\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    error "no bank index in [$inst getName]"
  }
  return $index
}

proc find_macros {master_name path_pattern count} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $path_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master_name under $path_pattern, found [llength $found]"
  }
  return [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} $found]
}

# Shift in y that puts the macro's signal pins on the tracks of their layer.
# The router finds no way into a pin that lies between tracks.
proc pin_track_shift {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set shape  [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set tracks [[[block] findTrackGrid [$shape getTechLayer]] getGridY]
    set box    [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set best   [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $centre) < abs($best - $centre)} {
        set best $track
      }
    }
    return [expr {$best - $centre}]
  }
  return 0
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  # Placed once on the rows, so that its pins can be measured, then moved
  # onto the tracks
  $inst setLocation [dbu [snap_x $x]] [dbu [snap_y $y]]
  $inst setLocation [dbu [snap_x $x]] [expr {[dbu [snap_y $y]] + [pin_track_shift $inst]}]
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] left bottom
  puts [format "Macro %-40s %-5s %8.3f %8.3f" [$inst getName] $orient [microns $left] [microns $bottom]]
}

# Pins are on the left edge in R0, so MY faces east and R0 faces west: each
# pair shares one channel of logic between its pin edges.
proc place_facing_pairs {banks left bottom channel pair_gap} {
  set width [microns [[[lindex $banks 0] getMaster] getWidth]]
  set slots [list \
    $left MY \
    [expr {$left + $width + $channel}] R0 \
    [expr {$left + 2 * $width + $channel + $pair_gap}] MY \
    [expr {$left + 3 * $width + 2 * $channel + $pair_gap}] R0]
  foreach bank $banks {x orient} $slots {
    place_fixed $bank $x $bottom $orient
  }
}

set wr_banks    [find_macros $wr_buf_master u_wr_buf.* 4]
set rd_banks    [find_macros $rd_buf_master u_rd_buf.* 4]
set bank_width  [microns [[[lindex $wr_banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $wr_banks 0] getMaster] getHeight]]

# Write buffer in the southeast quarter, centred, with the AXI write side
# below and the D2H data sender above
set group_width [expr {4 * $bank_width + 2 * $wr_buf_channel + $wr_buf_pair_gap}]
set left   [expr {$half + ($side - $m - $half - $group_width) / 2.0}]
set bottom [expr {$m + ($half - 2 * $m - $bank_height) / 2.0}]
place_facing_pairs $wr_banks $left $bottom $wr_buf_channel $wr_buf_pair_gap

# Read buffer in the northwest quarter, west side, so that the landing
# buffer sits between it and the H2D pins
set bottom [expr {$side - $m - $rd_buf_top - $bank_height}]
place_facing_pairs $rd_banks [expr {$m + $rd_buf_left}] $bottom $rd_buf_channel $rd_buf_pair_gap

# Payload SRAM beside the notch corner, facing the tracker to its west
set payload [lindex [find_macros $payload_master u_tracker.* 1] 0]
set payload_master_db [$payload getMaster]
place_fixed $payload \
  [expr {$half - $m - $payload_inset - [microns [$payload_master_db getWidth]]}] \
  [expr {$half - $m - $payload_inset - [microns [$payload_master_db getHeight]]}] R0

# Every macro with its halo must lie in the L and clear of the others.
set macros {}
foreach inst [[block] getInsts] {
  if {[is_macro $inst]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] \
      [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
      [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
  }
}
set inner [expr {$half - $m}]
foreach macro $macros {
  lassign $macro name x0 y0 x1 y1
  if {$x0 < $m || $y0 < $m || $x1 > $side - $m || $y1 > $side - $m || ($x1 > $inner && $y1 > $inner)} {
    error "macro $name with its halo leaves the core"
  }
  foreach other $macros {
    lassign $other other_name u0 v0 u1 v1
    if {$other_name ne $name && $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      error "macros $name and $other_name overlap with their halos"
    }
  }
}

# ============================================================================
# Taps
# ============================================================================
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ============================================================================
# Pins
# ============================================================================
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Centre of the track of a layer nearest to a coordinate across it
proc nearest_track {layer_name coordinate} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid  [[block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set target [dbu $coordinate]
  set best   [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [microns $best]
}

# Places the ports in the order given along an edge of the notch, from the
# corner outward, taking turns between two layers. Each pin is snapped to a
# track and lies inside the die with its outer end on the edge.
proc place_on_notch_edge {names layers edge start step} {
  set count 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$count % [llength $layers]}]]
    set width [microns [[[[ord::get_db] getTech] findLayer $layer_name] getWidth]]
    set along [expr {$start + $count * $step}]
    set inside [expr {$::half - $::pin_depth / 2.0}]
    if {$edge eq "south"} {
      set location [list [nearest_track $layer_name $along] $inside]
      set size [list $width $::pin_depth]
    } else {
      set location [list $inside [nearest_track $layer_name $along]]
      set size [list $::pin_depth $width]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    incr count
  }
}

# Link channels on the notch edges, from the corner outward: requests and
# responses first, data beyond them
set d2h [concat [ports_matching {d2h_req_*}] [ports_matching {d2h_rsp_*}] [ports_matching {d2h_data_*}]]
set h2d [concat [ports_matching {h2d_req_*}] [ports_matching {h2d_rsp_*}] [ports_matching {h2d_data_*}]]
set edge  [expr {$side - $half - 2 * $notch_pin_margin}]
set start [expr {$half + $notch_pin_margin}]
place_on_notch_edge $d2h $notch_south south $start [expr {$edge / [llength $d2h]}]
place_on_notch_edge $h2d $notch_west west $start [expr {$edge / [llength $h2d]}]

# Routing blockages over the notch. The router takes a blockage for wide
# metal, so on a layer with link pins it leaves the wide-metal spacing open
# beyond the pins' outer ends, over their span alone. Elsewhere it meets the
# notch edge, where the supply straps that run toward the die edge stop.
proc pin_span {layer_name edge} {
  set low  {}
  set high {}
  foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$edge eq "south" && [$box yMax] == [dbu $::half]} {
          lappend low [$box xMin]
          lappend high [$box xMax]
        } elseif {$edge eq "west" && [$box xMax] == [dbu $::half]} {
          lappend low [$box yMin]
          lappend high [$box yMax]
        }
      }
    }
  }
  if {[llength $low] == 0} {
    error "no $edge notch pin on $layer_name"
  }
  return [list [microns [tcl::mathfunc::min {*}$low]] [microns [tcl::mathfunc::max {*}$high]]]
}

proc block_notch {layer x0 y0 x1 y1} {
  odb::dbObstruction_create [block] $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}

set gap $notch_gap
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $notch_top_level} {
    continue
  }
  set name [$layer getName]
  if {$name in $notch_south} {
    lassign [pin_span $name south] low high
    block_notch $layer $half [expr {$half + $gap}] $side $side
    block_notch $layer $half $half [expr {$low - $gap}] [expr {$half + $gap}]
    block_notch $layer [expr {$high + $gap}] $half $side [expr {$half + $gap}]
  } elseif {$name in $notch_west} {
    lassign [pin_span $name west] low high
    block_notch $layer [expr {$half + $gap}] $half $side $side
    block_notch $layer $half $half [expr {$half + $gap}] [expr {$low - $gap}]
    block_notch $layer $half [expr {$high + $gap}] [expr {$half + $gap}] $side
  } else {
    block_notch $layer $half $half $side $side
  }
}

# Clocks side by side at the middle of the south edge
place_pin -pin_name clk_core -layer [lindex $south_layers 0] \
  -location [list [expr {$half - $clock_pin_gap / 2.0}] 0] -force_to_die_boundary
place_pin -pin_name clk_fab -layer [lindex $south_layers 0] \
  -location [list [expr {$half + $clock_pin_gap / 2.0}] 0] -force_to_die_boundary

# AXI on the south edge, read channels under the southwest quarter and write
# channels under the southeast quarter
set read_side  [ports_matching {axi_ar* axi_r*}]
set write_side [ports_matching {axi_aw* axi_w* axi_b*}]
set_io_pin_constraint -pin_names $read_side \
  -region bottom:[expr {$m + 1.0}]-[expr {$half - 2 * $clock_pin_gap}]
set_io_pin_constraint -pin_names $write_side \
  -region bottom:[expr {$half + 2 * $clock_pin_gap}]-[expr {$side - $m - 1.0}]

# APB, pclk, resets and scan on the west edge
set west_side [ports_matching {apb_* pclk rst_* scan_*}]
set_io_pin_constraint -pin_names $west_side -region left:*

place_pins -hor_layers $west_layers -ver_layers $south_layers

# ============================================================================
# Checks and save
# ============================================================================
# Every port must have its pin.
set unplaced {}
foreach bterm [[block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "unplaced pins: [lrange $unplaced 0 9]"
}

stage_report 2_floorplan
save_stage 2_floorplan

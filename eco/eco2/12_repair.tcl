# ----------------------------------------------------------------------------
# 12_repair.tcl
# ECO 2 sizing, buffering and hold repair
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] eco2.tcl]

set ::clock_tree_built 1
open_stage 11_swap $corners
read_spef $::env(ECO_START_SPEF)
source $::env(ECO_HOOKS)
eco_repair_settings

# Setup slack aimed at by a repair round on global routes, which read some
# 15 ps later than sign-off did on release 1.1; the clock-pin slew guard at
# SS, as in the swap stage; the rounds of setup repair of each kind
set repair_setup_margin 8
set clock_slew_guard    55
set repair_rounds       3
set eco_padding         1

read_start_state
lassign [clock_tree] tree_cells tree_nets
file delete $report_dir/12_repair.txt

# ============================================================================
# Nets to route again
# ============================================================================
# Each signal net's pins with their cells, masters and places. A net whose
# pins change or move loses its wires and is routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
                    [[$inst getMaster] getWidth]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set start_pins [dict create]
foreach net [[block] getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

proc changed_nets {} {
  set nets {}
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne [net_pins $net]} {
      lappend nets $net
    }
  }
  return $nets
}

# Timing goes on from the extracted parasitics of release 1.1 until a repair
# round changes cells; from then on it reads estimates of the global routes.
set estimated 0

proc reroute {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::report_dir/12_repair_congestion.rpt
  if {$::estimated} {
    estimate_parasitics -global_routing
  }
}

# ============================================================================
# Legal places for changed cells
# ============================================================================
# The payload SRAM's grid island (the macro and its grid halo) takes no ECO
# cell, since its own drop sets the block's figure.
proc island_boxes {} {
  set boxes {}
  lassign $::macro_grid_halo left bottom right top
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $::payload_master} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - [dbu $left]}] [expr {[$box yMin] - [dbu $bottom]}] \
                       [expr {[$box xMax] + [dbu $right]}] [expr {[$box yMax] + [dbu $top]}]]
    }
  }
  return $boxes
}

proc on_island {inst} {
  set box [$inst getBBox]
  foreach island [island_boxes] {
    lassign $island left bottom right top
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      return 1
    }
  }
  return 0
}

# A start cell whose width is unchanged keeps its place: it is locked while
# the resized and new cells are legalized. New cells get a free site on
# each side the first time.
set legalized [dict create]

proc legalize_changed {} {
  set blockages {}
  foreach box [island_boxes] {
    lappend blockages [odb::dbBlockage_create [block] {*}$box]
  }
  set locked {}
  set padded {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $::start_masters $name]} {
      set start [[[ord::get_db] findMaster [dict get $::start_masters $name]] getWidth]
      if {$start == [[$inst getMaster] getWidth]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } elseif {![dict exists $::legalized $name]} {
      lappend padded $name
    }
  }
  if {[llength $padded] > 0} {
    set_placement_padding -instances [get_cells $padded] -left $::eco_padding -right $::eco_padding
  }
  detailed_placement
  if {[llength $padded] > 0} {
    set_placement_padding -instances [get_cells $padded] -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach name $padded {
    dict set ::legalized $name 1
  }
}

# Repair may not shift held cells aside for its own, so every start cell
# stays locked while it runs.
proc with_start_locked {script} {
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_masters [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  uplevel 1 $script
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

report_lines 12_repair [timing_lines start]

# ============================================================================
# Clock nets near the slew limit
# ============================================================================
# Their registers are held below, since a faster or larger flop has a
# larger clock pin. The nets keep release 1.1's wires: routed again with
# twice the spacing, the worst one (clknet_0__031462_) took a jagged path
# of short M5 and M6 jogs and its slew rose from 57.0 to 68.8 ps at SS (run
# record of ECO 2, section 4).
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# ============================================================================
# Held cells
# ============================================================================
# The clock tree, the SRAMs, the cells on the payload SRAM's island, and the
# registers of clock nets over the guard
proc held_for_repair {} {
  set objects [concat [dict values $::tree_cells] [dict values $::tree_nets]]
  foreach inst [[block] getInsts] {
    if {[is_macro $inst] || [on_island $inst]} {
      lappend objects $inst
    }
  }
  foreach row [clock_nets_over $::tree_nets slow $::clock_slew_guard] {
    foreach iterm [[[block] findNet [lindex $row 0]] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        lappend objects [$iterm getInst]
      }
    }
  }
  return [hold_objects $objects]
}

# ============================================================================
# Setup repair in rounds
# ============================================================================
# Only while a path fails: sizing of start cells and pin swaps first, then
# buffering where sizing did not close. Each round legalizes and routes its
# changes before the next one reads the timing. Fill goes before the first
# round, to free its sites, and is placed again after detailed routing.
proc start_repairs {} {
  if {!$::estimated} {
    remove_fillers
    set ::estimated 1
  }
}

foreach {kind options} [list size [eco_size_options] buffer [eco_buffer_options]] {
  for {set round 1} {$round <= $repair_rounds} {incr round} {
    if {[worst_path_slack max slow] >= 0} {
      break
    }
    start_repairs
    global_route -start_incremental
    set held [held_for_repair]
    with_start_locked {
      repair_timing -setup -setup_margin $repair_setup_margin {*}$options
    }
    release_objects $held
    legalize_changed
    reroute [changed_nets]
    report_lines 12_repair [timing_lines ${kind}_$round]
  }
}

# ============================================================================
# Hold repair
# ============================================================================
# Last, on the paths that the swaps and sizes made faster, where one misses
# the flow's hold margin
if {[worst_path_slack min fast] < $hold_margin} {
  start_repairs
  global_route -start_incremental
  set held [held_for_repair]
  with_start_locked {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin {*}[eco_hold_options]
    set_dont_use $hold_cells
  }
  release_objects $held
  legalize_changed
  reroute [changed_nets]
  report_lines 12_repair [timing_lines hold]
}

# ============================================================================
# Checks
# ============================================================================
check_placement -report_file_name $report_dir/12_repair_placement.rpt

set island_cells {}
foreach inst [[block] getInsts] {
  if {![dict exists $start_masters [$inst getName]] && [on_island $inst]} {
    lappend island_cells [$inst getName]
  }
}

# Changes of this stage alone, against the swapped database
set lines [change_lines repair_]
lappend lines [format "%-30s %d" changed_nets [llength [changed_nets]]]
lappend lines [format "%-30s %d" island_cells [llength $island_cells]]
lappend lines [format "%-30s %d" parasitics_estimated $estimated]
report_lines 12_repair $lines
report_worst_paths 12_repair
save_stage 12_repair

if {[llength $island_cells] > 0} {
  error "ECO cells on the payload SRAM's grid island: [lrange $island_cells 0 9]"
}

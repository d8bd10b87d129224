# ----------------------------------------------------------------------------
# 11_edit.tcl
# ECO 4 edits, spares, registers, placement and repair
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. eco2 eco2.tcl]
source [file join [file dirname [info script]] .. eco3 settings.tcl]
source [file join [file dirname [info script]] registers.tcl]

set ::clock_tree_built 1
set_thread_count $thread_count
read_timing_libraries $corners
read_db $::env(ECO_START_DB)
source $::env(ECO_HOOKS)

# ============================================================================
# Start state
# ============================================================================
# Each signal net's pins with their cells, masters and places, so that every
# net whose pins change or move is found again for the router
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                    [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_nets {} {
  set nets {}
  foreach net [[block] getNets] {
    if {![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

set start_pins [dict create]
foreach net [signal_nets] {
  dict set start_pins [$net getName] [net_pins $net]
}

# Start cells and masters. Only new and resized cells may move.
set start_masters [dict create]
set start_places  [dict create]
foreach inst [[block] getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_places  [$inst getName] [$inst getLocation]
}

proc changed_nets {} {
  set nets {}
  foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne [net_pins $net]} {
      lappend nets $net
    }
  }
  return $nets
}

# ============================================================================
# Legal placement of new and resized cells
# ============================================================================
# The payload SRAM's grid island (the macro and its grid halo) takes no ECO
# cell, because its own drop sets the block's figure.
set island_master $payload_master

proc island_boxes {} {
  set boxes {}
  lassign $::macro_grid_halo left bottom right top
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $::island_master} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - [dbu $left]}] [expr {[$box yMin] - [dbu $bottom]}] \
                     [expr {[$box xMax] + [dbu $right]}] [expr {[$box yMax] + [dbu $top]}]]
  }
  return $boxes
}

# New cells keep a few free sites on each side when first legalized, as the
# edits gather them in a few places and the router needs room for their pins.
# Resized cells of the start and cells legalized before get no padding, so
# that each stays where it stands if its new size fits there.
set eco_padding 2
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
    if {[dict exists $::held_cells $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {![dict exists $::start_masters $name] && ![dict exists $::legalized $name]} {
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

# ============================================================================
# Edits
# ============================================================================
# Fill is placed again once routing is done.
remove_fillers

# Instance names with brackets are kept escaped in the database when they
# came from a generate block of arrays, and plain otherwise.
proc find_instance {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

source $::env(ECO_PATCH)
escape_register_names $eco_registers
move_port_loads

foreach name [lsort -unique $eco_nets] {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# New cells start at the middle of the cells that they connect, loads first,
# and are then legalized into the nearest free sites.
proc place_beside_neighbours {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$neighbour getBBox]
      incr sum_x [$box xCenter]
      incr sum_y [$box yCenter]
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
}

foreach round {1 2 3} {
  foreach inst $eco_instances {
    place_beside_neighbours $inst
  }
}

# New cells take scan_en from the enable tree before placement, which
# would otherwise buffer the port's net of 12,616 loads anew.
set enable_joins [join_enable_nets]

# Spares of release 1.3 take the new cells that they can stand for, then
# added registers get their clock leaf and chain place.
set register_names [lmap inst $eco_registers {$inst getName}]
set eco_instances  [use_spares $eco_instances]
set eco_registers  [registers_by_name $register_names]
set gate_clones     [clone_gates $eco_registers]
connect_tree_clocks [registers_by_name [dict keys [dict merge $eco_register_clocks $clone_clocks]]] \
  [dict merge $eco_register_clocks $clone_clocks]

# The constraints name the new crossing registers, so they are read once
# the edits are in.
read_constraints

# Release 1.3's tree as the edits leave it, compared before the stage saves
set frozen_start [frozen_tree]

# ============================================================================
# Room for the edits
# ============================================================================
# The new cells need about 3,100 um2 beside the read buffer and the tracker,
# where release 1.3 has no free sites: legalized among held cells, they
# moved by up to 90 um and global routing overflowed. The gates of release
# 1.3 are therefore placed again from where they stand. Its registers, clock
# gates and tree, macros and spares keep their places, because the gated
# clock nets have no buffers and lengthen with every sink that moves.
lassign [clock_tree] tree_cells tree_nets
set held_cells [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set start [dict exists $start_masters $name]
  if {($start && ([dict exists $tree_cells $name] || [[$inst getMaster] isSequential]))
      || [string match spare_* $name] || [is_macro $inst]
      || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    dict set held_cells $name 1
  }
}
foreach name [dict keys $held_cells] {
  set inst [[block] findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed \
  {*}$place_options
foreach name [dict keys $held_cells] {
  set inst [[block] findInst $name]
  if {[$inst getPlacementStatus] eq "LOCKED" && ![is_macro $inst]} {
    $inst setPlacementStatus PLACED
  }
}
legalize_changed

# Added cells on clock ports join the tree, and added flops the chains, only
# now, so that neither pulled them from their logic during placement.
set new_gates {}
foreach name [lsort [dict keys $clone_clocks]] {
  lappend new_gates [[block] findInst $name]
}
foreach inst $eco_registers {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend new_gates $inst
  }
}
set gate_copies [split_gates $new_gates]
set tree_clocked [dict merge $eco_register_clocks $clone_clocks $split_clocks]

# Added sinks of the two trees go on subtrees of their own, and the rest
# (pclk, and the registers clocked with their launch) on leaves as before.
# The launch registers can be added ones, so they are clocked once the
# subtrees stand: clocked before, line_same stayed on a leaf of the first
# placement, 110 ps ahead of its launch.
set subtree_clocked [dict create]
set leaf_clocked    [dict create]
dict for {name clock} $tree_clocked {
  set launched 0
  foreach {pattern launch} $launch_clocks {
    if {[string match $pattern $name]} {
      set launched 1
    }
  }
  if {[lindex $clock 1] in {clk_core clk_fab} && !$launched} {
    dict set subtree_clocked $name $clock
  } else {
    dict set leaf_clocked $name $clock
  }
}
measure_leaves
connect_tree_clocks [registers_by_name [dict keys $leaf_clocked]] $leaf_clocked
set subtree_cells [build_subtrees $subtree_clocked]
clock_from_launch
remove_idle_leaves
set chain_splices [splice_chains $eco_registers]
legalize_changed

# Most nets lost their wires to the new placement. Every signal net's wire
# is taken off, so that global routing gives each net its guides and the
# repair below times each net on them: in the first layout of release 1.4
# the 5,011 nets that kept their detailed wires got no global route, and
# so no wire parasitics in the repair's timing.
foreach net [signal_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $report_dir/11_edit_congestion.rpt
write_db $build_dir/11_edit_placed.odb

# ============================================================================
# Repair on the touched paths
# ============================================================================
# The placement moved most cells, so every path is repaired on the new
# global routes. Slew and load margins are as in the flow's routing stage.
# Hold is mended below the tree stage's margin, and ends above it are left
# alone.
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count $path_report_count \
  -fields {fanout capacitance slew input_pin net} -digits 1 > $report_dir/11_edit_before_setup.rpt
report_checks -path_delay min -group_path_count $path_report_count \
  -fields {fanout capacitance slew input_pin net} -digits 1 > $report_dir/11_edit_before_hold.rpt

# Repair may change every cell but the held ones and the registers, and
# every net but the clock tree's.
set held       {}
set free_nets  [dict create]
set free_cells [dict create]
lassign [clock_tree] tree_cells tree_nets
foreach net [signal_nets] {
  if {![dict exists $tree_nets [$net getName]]} {
    dict set free_nets [$net getName] 1
  }
}
foreach inst [[block] getInsts] {
  if {![dict exists $held_cells [$inst getName]]} {
    dict set free_cells [$inst getName] 1
  }
}
foreach inst [[block] getInsts] {
  if {[$inst isDoNotTouch]} {
    continue
  }
  if {[dict exists $free_cells [$inst getName]] && ![[$inst getMaster] isSequential]
      && ![is_macro $inst]} {
    continue
  }
  $inst setDoNotTouch 1
  lappend held $inst
}
foreach net [signal_nets] {
  if {![$net isDoNotTouch] && ![dict exists $free_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

# Each round repairs on the global routes of the last, then legalizes the
# changed cells and routes their nets again, since legalizing moves them.
# Rounds end when setup is met on the global routes, or after the third.
proc reroute_changed {} {
  foreach net [changed_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::report_dir/11_edit_congestion.rpt
  estimate_parasitics -global_routing
}

# Repair places its buffers by shifting the cells beside them, held ones
# too, so the start cells are locked in place while it runs.
proc with_start_locked {script} {
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::held_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  uplevel 1 $script
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set repair_rounds 5

# Hold read 8 to 17 ps worse after detailed routing than on the global
# routes on which it is repaired.
set eco_hold_margin 20
for {set round 1} {$round <= $repair_rounds} {incr round} {
  global_route -start_incremental
  with_start_locked {
    unset_case_analysis [get_ports $case_ports]
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
    set_case_analysis 0 [get_ports $case_ports]
    repair_timing -setup -setup_margin $setup_margin {*}[eco_setup_repair_options]
  }
  legalize_changed
  reroute_changed
  set round_slack [worst_slack -max]
  puts [format "repair round %d: worst setup slack %.1f ps" $round $round_slack]
  if {$round_slack >= 0} {
    break
  }
}

global_route -start_incremental
with_start_locked {
  unset_dont_use $hold_cells
  unset_case_analysis [get_ports $case_ports]
  repair_timing -hold -hold_margin $eco_hold_margin {*}[eco_hold_repair_options]
  set_case_analysis 0 [get_ports $case_ports]
  set_dont_use $hold_cells
}
legalize_changed
reroute_changed

foreach object $held {
  $object setDoNotTouch 0
}

# The incremental rounds route only the nets that changed in their own
# round, and the guides of nets moved in an earlier round no longer reach
# their pins. The last global route therefore runs on the whole block.
global_route -congestion_report_file $report_dir/11_edit_congestion.rpt
estimate_parasitics -global_routing

# ============================================================================
# Checks
# ============================================================================
check_placement -report_file_name $report_dir/11_edit_placement.rpt

set islands      [island_boxes]
set island_cells {}
foreach inst [[block] getInsts] {
  if {[dict exists $start_masters [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach island $islands {
    lassign $island left bottom right top
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      lappend island_cells [$inst getName]
    }
  }
}

set moved 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    incr moved
  }
}

report_checks -path_delay max -group_path_count $path_report_count \
  -fields {fanout capacitance slew input_pin net} -digits 1 > $report_dir/11_edit_setup.rpt
report_checks -path_delay min -group_path_count $path_report_count \
  -fields {fanout capacitance slew input_pin net} -digits 1 > $report_dir/11_edit_hold.rpt
stage_report 11_edit
corner_report 11_edit
set file [open $report_dir/11_edit.txt a]
foreach line [list \
    [format "%-30s %d" eco_cells        [llength $eco_instances]] \
    [format "%-30s %d" spares_used      [llength $::spares_used]] \
    [format "%-30s %d" registers_added  [llength $eco_registers]] \
    [format "%-30s %d" chain_splices    $chain_splices] \
    [format "%-30s %d" enable_joins     $enable_joins] \
    [format "%-30s %d" clock_gate_clones $gate_clones] \
    [format "%-30s %d" clock_gates_placed $gate_copies] \
    [format "%-30s %d" subtree_cells    $subtree_cells] \
    [format "%-30s %d" changed_nets     [llength [changed_nets]]] \
    [format "%-30s %d" start_cells_moved $moved] \
    [format "%-30s %d" island_cells     [llength $island_cells]]] {
  puts $line
  puts $file $line
}
dict for {port figures} $subtree_figures {
  lassign $figures cells sinks delays middle target
  set line [format "%-30s %d cells, %d registers, %d delay buffers, median %.1f ps, target %.1f ps" \
              subtree_$port $cells $sinks $delays $middle $target]
  puts $line
  puts $file $line
}
close $file

set changes [tree_changes $frozen_start [frozen_tree]]
if {[llength $changes] > 0} {
  error "release 1.3's tree changed in the stage: [lrange $changes 0 4]"
}

save_stage 11_edit

if {[llength $island_cells] > 0} {
  error "ECO cells on the payload SRAM's grid island: [lrange $island_cells 0 9]"
}

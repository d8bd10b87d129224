# ----------------------------------------------------------------------------
# placement.tcl
# Changed cells, their legal places and their nets, for the ECO 4 stages
# that change the routed block
# ----------------------------------------------------------------------------
# Sourced after eco/eco2/eco2.tcl, with the start state read. A stage sets
# ::rewired (nets to route again besides those of changed cells) and
# ::eco_padding (free sites on each side of a new cell).

# ============================================================================
# Nets to route again
# ============================================================================
# A net loses its wires where one of its cells is new, moved or of another
# function or size, or where a pin joined or left it.
proc touched_nets {} {
  set nets $::rewired
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[is_filler $inst]} {
      continue
    }
    if {[dict exists $::start_masters $name]
        && [dict get $::start_places $name] eq [$inst getLocation]
        && [cell_function [dict get $::start_masters $name]] eq [cell_function [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

# ============================================================================
# Legal places for changed cells
# ============================================================================
# Start cells of unchanged width stay locked, new cells get a free site on
# each side, and the payload SRAM's grid island takes no cell.
proc island_blockages {} {
  set blockages {}
  lassign $::macro_grid_halo left bottom right top
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $::payload_master} {
      set box [$inst getBBox]
      lappend blockages [odb::dbBlockage_create [block] \
                           [expr {[$box xMin] - [dbu $left]}] [expr {[$box yMin] - [dbu $bottom]}] \
                           [expr {[$box xMax] + [dbu $right]}] [expr {[$box yMax] + [dbu $top]}]]
    }
  }
  return $blockages
}

proc legalize_changed {} {
  set blockages [island_blockages]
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
    } else {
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
}

# Repair may not shift start cells aside for its own.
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

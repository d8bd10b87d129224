# ----------------------------------------------------------------------------
# check_abstract.tcl
# LEF abstract read back against the routed layout
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. settings.tcl]

read_lef $::env(VIEWS_TECH_LEF)
foreach lef $::env(VIEWS_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(VIEWS_LEF)
set expect_overlap $::env(VIEWS_EXPECT_OVERLAP)

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "miss: $text"
}

set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
  error "the abstract holds no macro $design_top"
}

# ============================================================================
# Routed layout
# ============================================================================
read_def $::env(VIEWS_DEF)
set block [ord::get_db_block]
set die   [$block getDieArea]
set side  [$die dx]
set half  [expr {$side / 2}]
set l_area [expr {double($side) * $side - double($side - $half) * ($side - $half)}]

# ============================================================================
# Outline and obstructions
# ============================================================================
if {[$master getType] ne "BLOCK"} {
  miss "class [$master getType], not BLOCK"
}
if {[$master getWidth] != $side || [$master getHeight] != [$die dy]} {
  miss "size [$master getWidth] x [$master getHeight], die $side x [$die dy]"
}

set covered [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMax] > $half && [$box yMax] > $half} {
    miss "obstruction on $layer in the notch"
  }
  dict incr covered $layer [expr {[$box dx] * [$box dy]}]
}
set top_level 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
set wanted {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    lappend wanted [$layer getName]
  }
}
if {$expect_overlap} {
  lappend wanted OVERLAP
}
foreach layer $wanted {
  if {![dict exists $covered $layer] || [dict get $covered $layer] != $l_area} {
    miss "obstruction on $layer covers [expr {[dict exists $covered $layer] ? [dict get $covered $layer] : 0}] of the L's $l_area"
  }
}
foreach layer [dict keys $covered] {
  if {$layer ni $wanted} {
    miss "obstruction on $layer, which the block does not use"
  }
}

# ============================================================================
# Pins
# ============================================================================
proc shape_list {boxes} {
  lsort [lmap box $boxes {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}

proc layout_shapes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  shape_list $boxes
}

proc abstract_shapes {mterm} {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  shape_list $boxes
}

set checked 0
foreach bterm [$block getBTerms] {
  set name  [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    miss "no pin $name"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    miss "pin $name is [$mterm getIoType] [$mterm getSigType], not [$bterm getIoType] [$bterm getSigType]"
  }
  if {[abstract_shapes $mterm] ne [layout_shapes $bterm]} {
    miss "pin $name has other shapes than in the layout"
  }
  incr checked
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  miss "[llength [$master getMTerms]] pins in the abstract, [llength [$block getBTerms]] in the layout"
}

set file [open $::env(VIEWS_REPORT) w]
puts $file [format "%-24s %s" abstract [file tail $::env(VIEWS_LEF)]]
puts $file [format "%-24s %s" technology [file tail $::env(VIEWS_TECH_LEF)]]
set units [$block getDbUnitsPerMicron]
puts $file [format "%-24s %.3f x %.3f" size_um [expr {double([$master getWidth]) / $units}] \
  [expr {double([$master getHeight]) / $units}]]
puts $file [format "%-24s %s" obstruction_layers [lsort [dict keys $covered]]]
puts $file [format "%-24s %d" pins_checked $checked]
puts $file [format "%-24s %d" misses [llength $misses]]
close $file
if {[llength $misses] > 0} {
  error "the abstract differs from the layout in [llength $misses] ways"
}
puts "abstract read back: $checked pins and the obstructions on [lsort [dict keys $covered]] match the layout"

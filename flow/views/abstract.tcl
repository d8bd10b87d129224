# ----------------------------------------------------------------------------
# abstract.tcl
# LEF abstract of the routed L and its utilization
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common.tcl]

read_db $::env(VIEWS_DB)
set lef_file  $::env(VIEWS_LEF)
set area_file $::env(VIEWS_AREA)

# ============================================================================
# Outline
# ============================================================================
# The LEF size is the bounding square. The notch is its northeast quarter,
# whether the die is cut to the L or kept square with the notch blocked.
set die [[block] getDieArea]
set side [$die dx]
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die dy] != $side || $side % 2} {
  error "the die is no square at the origin with an even side: [$die xMin] [$die yMin] [$die dx] [$die dy]"
}
set half [expr {$side / 2}]

proc in_notch {box} {
  expr {[$box xMax] > $::half && [$box yMax] > $::half}
}

# A square die must hold a routing blockage over the notch on each layer up
# to the settings' top notch layer.
set blocked_levels {}
foreach obstruction [[block] getObstructions] {
  set box   [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$box xMin] >= $half \
        && [$box yMin] >= $half && [$box xMax] == $side && [$box yMax] == $side} {
    lappend blocked_levels [$layer getRoutingLevel]
  }
}
if {[llength [[[block] getDieAreaPolygon] getPoints]] == 4} {
  for {set level 1} {$level <= $notch_top_level} {incr level} {
    if {$level ni $blocked_levels} {
      error "the die is square and the notch has no blockage on routing level $level"
    }
  }
}
foreach inst [[block] getInsts] {
  if {[in_notch [$inst getBBox]]} {
    error "[$inst getName] lies in the notch"
  }
}

# Every routing layer that holds a wire, a strap or a pin
set tech [[ord::get_db] getTech]
set top_level [[block] getMaxRoutingLayer]
foreach net [[block] getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
      }
    }
  }
}
foreach bterm [[block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      if {[in_notch $box]} {
        error "pin [$bterm getName] lies in the notch"
      }
    }
  }
}
set obstruction_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    lappend obstruction_layers [$layer getName]
  }
}

# ============================================================================
# Pin order
# ============================================================================
# Edges and channels as the integration notes list them. Within a channel
# the ports keep the order of the top module, bits from 0 up.
set edges {
  south       {axi_ar* axi_r* clk_core clk_fab axi_aw* axi_w* axi_b*}
  notch_south {d2h_req_* d2h_rsp_* d2h_data_*}
  notch_west  {h2d_req_* h2d_rsp_* h2d_data_*}
  west        {rst_core_n rst_fab_n rst_apb_n pclk apb_* scan_en scan_in scan_out}
}

set file [open $::env(VIEWS_RTL_TOP)]
set text [read $file]
close $file
if {![regexp "module\\s+$design_top\\M(.*?)\\);" $text -> header]} {
  error "no module $design_top in $::env(VIEWS_RTL_TOP)"
}
set port_order [regexp -all -inline -- \
  {(?:input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)} $header]
set port_order [lmap {match name} $port_order {set name}]

set bits [dict create]
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  dict lappend bits $name [list $index $bterm]
}

# Edge of the outline that a pin box touches
proc edge_of {box} {
  if {[$box yMin] == 0} {
    return south
  } elseif {[$box xMin] == 0} {
    return west
  } elseif {[$box yMax] == $::half && [$box xMin] >= $::half} {
    return notch_south
  } elseif {[$box xMax] == $::half && [$box yMin] >= $::half} {
    return notch_west
  }
  return none
}

set ordered {}
set taken {}
foreach {edge patterns} $edges {
  foreach pattern $patterns {
    foreach port $port_order {
      if {![string match $pattern $port] || $port in $taken} {
        continue
      }
      if {![dict exists $bits $port]} {
        error "port $port of the top module has no pin"
      }
      lappend taken $port
      foreach bit [lsort -integer -index 0 [dict get $bits $port]] {
        set bterm [lindex $bit 1]
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {[edge_of $box] ne $edge} {
              error "pin [$bterm getName] lies on the [edge_of $box] edge, not on $edge"
            }
          }
        }
        lappend ordered $bterm
      }
    }
  }
}
set missed {}
foreach port [dict keys $bits] {
  if {$port ni $taken} {
    lappend missed $port
  }
}
if {[llength $missed] > 0} {
  error "pins on no edge of the notes: [lrange $missed 0 9]"
}

# ============================================================================
# LEF
# ============================================================================
set units  [[block] getDbUnitsPerMicron]
set digits [expr {[string length $units] - 1}]

proc um {value} {
  format %.*f $::digits [expr {double($value) / $::units}]
}

proc rect {x0 y0 x1 y1} {
  return "RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $shapes]]]
}

set lines {}
lappend lines "# Abstract of $design_top, written from the routed database."
lappend lines "# The L is the OVERLAP shape, which needs a layer of TYPE OVERLAP in the"
lappend lines "# technology LEF. It comes last, so a reader without that layer keeps the"
lappend lines "# metal obstructions. There is no SYMMETRY, so the block is placed in R0 alone."
lappend lines "# Mirrored, its M7 pins (MY) or M6 pins (MX) would lie off the tracks."
lappend lines "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" ""
lappend lines "UNITS" "  DATABASE MICRONS $units ;" "END UNITS" ""
lappend lines "MACRO $design_top"
lappend lines "  CLASS BLOCK ;"
lappend lines "  ORIGIN 0 0 ;"
lappend lines "  FOREIGN $design_top 0 0 ;"
lappend lines "  SIZE [um $side] BY [um $side] ;"

set supplies {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $bterm
  }
}
set supplies [lsort -command {apply {{a b} {
  string compare [$b getSigType] [$a getSigType]
}}} $supplies]

foreach bterm [concat $ordered $supplies] {
  set name [$bterm getName]
  set use  [$bterm getSigType]
  lappend lines "  PIN $name"
  lappend lines "    DIRECTION [$bterm getIoType] ;"
  lappend lines "    USE $use ;"
  lappend lines "    PORT"
  set current ""
  foreach shape [pin_shapes $bterm] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ne $current} {
      lappend lines "      LAYER $layer ;"
      set current $layer
    }
    if {$use ne "SIGNAL" && $layer ne "M7"} {
      error "supply pin $name has a shape on $layer"
    }
    lappend lines "        [rect $x0 $y0 $x1 $y1]"
  }
  lappend lines "    END"
  lappend lines "  END $name"
}

# L without the notch, as two rectangles
set l_shapes [list [rect 0 0 $side $half] [rect 0 $half $half $side]]
lappend lines "  OBS"
foreach layer [concat $obstruction_layers OVERLAP] {
  lappend lines "    LAYER $layer ;"
  foreach shape $l_shapes {
    lappend lines "      $shape"
  }
}
lappend lines "  END"
lappend lines "END $design_top" "" "END LIBRARY"

set file [open $lef_file w]
puts $file [join $lines \n]
close $file
puts "LEF: [llength $ordered] signal pins, [llength $supplies] supply pins,\
  obstructions on [join $obstruction_layers {, }]"

# ============================================================================
# Utilization of the L
# ============================================================================
# Cells and macros over the L, without taps, fill and decap, as the
# outline was sized
set cell_area  0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set area [master_area [$inst getMaster]]
  if {[is_macro $inst]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![is_physical_only $inst]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set l_area [expr {([microns $side] ** 2) - ([microns [expr {$side - $half}]] ** 2)}]

set file [open $area_file w]
puts $file [format "%-20s %.3f" side_um        [microns $side]]
puts $file [format "%-20s %.1f" l_area_um2     $l_area]
puts $file [format "%-20s %.1f" cell_area_um2  $cell_area]
puts $file [format "%-20s %.1f" macro_area_um2 $macro_area]
puts $file [format "%-20s %.2f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]
close $file

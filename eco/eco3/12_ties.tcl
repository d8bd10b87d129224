# ----------------------------------------------------------------------------
# 12_ties.tcl
# ECO 3 tie nets routed around the grade's wires
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. eco2 eco2.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] spares.tcl]

# The router moves neighbouring wires even where they are fixed, so this
# session holds every net of the grade as special wiring and routes the tie
# nets alone, with routing blockages round the nets kept clear. Their wires
# are then spliced into the spare-cell DEF.
set_thread_count $thread_count
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/11_spares.def
file delete $report_dir/12_ties.txt

# ============================================================================
# Grade's wires held
# ============================================================================
# The nets that 11_spares kept clear, with their spacing
set spacings [dict create]
set file [open $report_dir/11_spares_clear.txt]
foreach line [split [string trim [read $file]] \n] {
  dict set spacings {*}$line
}
close $file

set held 0
set tie_nets {}
set clear_bins [dict create]
foreach net [[block] getNets] {
  if {[string match spare_* [$net getName]]} {
    lappend tie_nets $net
    continue
  }
  set wire [$net getWire]
  if {[$net isSpecial]} {
    continue
  }
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set spacing [expr {[dict exists $spacings [$net getName]] ? [dict get $spacings [$net getName]] : 0}]
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set box [box_list [$shape getBox]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set frame [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[lindex $box 0] - [$frame xMin]}] \
        [expr {[lindex $box 1] - [$frame yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] {*}$box NONE
    }
    if {$spacing > 0} {
      set keepout [grow_box $box [dbu $spacing]]
      bin_box clear_bins $keepout
      foreach layer {M2 M3} {
        odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] {*}$keepout
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}

# ============================================================================
# Tie nets
# ============================================================================
# On M2 and M3 alone, so that they stay short and local
# Violations that name a spare cell or tie net. The blockages round the
# nets kept clear overlap other held wires, which the router lists too and which
# are no faults of the tie nets. A second call goes on from the first one's
# wires where that one left some.
proc tie_violations {} {
  if {![file exists $::report_dir/12_ties_drc.rpt]} {
    return 0
  }
  set file [open $::report_dir/12_ties_drc.rpt]
  set count [regexp -all -line {srcs:.*spare_} [read $file]]
  close $file
  return $count
}

set_routing_layers -signal M2-M3
global_route -allow_congestion -verbose
detailed_route -output_drc $report_dir/12_ties_drc.rpt -droute_end_iter $route_end_iter -verbose 1
if {[tie_violations] > 0} {
  detailed_route -output_drc $report_dir/12_ties_drc.rpt -droute_end_iter $route_end_iter -verbose 1
}

# Tie wires near the nets kept clear
set unrouted {}
set near_clear {}
set length 0
foreach net $tie_nets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  incr length [[$net getWire] getLength]
  foreach shape [wire_shapes $net] {
    if {[box_blocked clear_bins [lindex $shape 1]]} {
      lappend near_clear [$net getName]
      break
    }
  }
}
set violations [tie_violations]
report_lines 12_ties [list \
  [format "%-30s %d"   nets_held         $held] \
  [format "%-30s %d"   tie_nets          [llength $tie_nets]] \
  [format "%-30s %.1f" tie_wire_um       [microns $length]] \
  [format "%-30s %d"   router_violations $violations] \
  [format "%-30s %d"   unrouted_nets     [llength $unrouted]] \
  [format "%-30s %d"   near_nets_clear   [llength $near_clear]]]
write_def $build_dir/12_ties_scratch.def

if {[llength $near_clear] > 0} {
  error "tie nets within the spacing of a net kept clear: $near_clear"
}

if {[llength $unrouted] > 0} {
  error "tie nets without wires: [lrange $unrouted 0 9]"
}
if {$violations > 0} {
  error "$violations router violations left, listed in 12_ties_drc.rpt"
}

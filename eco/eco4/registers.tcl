# ----------------------------------------------------------------------------
# registers.tcl
# Spare reuse, clock leaves and scan chains of ECO 4
# ----------------------------------------------------------------------------

# ============================================================================
# Cell functions
# ============================================================================
# NAND2x2_ASAP7_75t_L and NAND2xp5_ASAP7_75t_R both give NAND2
proc cell_kind {master} {
  if {[regexp {^(.+?)x(p?[0-9]+f?)_ASAP7} $master -> kind]} {
    return $kind
  }
  return $master
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {hypot($x1 - $x2, $y1 - $y2)}]
}

set leaf_count    0
set leaf_siblings 2
set siblings      [dict create]

# Places in buckets of 20 um of an array indexed by group and bucket,
# searched ring by ring from the nearest
proc bucket_key {place} {
  lassign $place x y
  set size [dbu 20.0]
  return "[expr {$x / $size}],[expr {$y / $size}]"
}

proc bucket_add {array_name group item place} {
  upvar 1 $array_name buckets
  lappend buckets($group|[bucket_key $place]) [list $item $place]
}

proc bucket_nearest {array_name group place} {
  upvar 1 $array_name buckets
  lassign [split [bucket_key $place] ,] column row
  set best ""
  set best_distance 1e12
  for {set ring 0} {$ring < 20} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        set key "$group|[expr {$column + $dx}],[expr {$row + $dy}]"
        if {max(abs($dx), abs($dy)) != $ring || ![info exists buckets($key)]} {
          continue
        }
        foreach entry $buckets($key) {
          lassign $entry item other
          set gap [distance $place $other]
          if {$gap < $best_distance} {
            set best $item
            set best_distance $gap
          }
        }
      }
    }
    # Anything in a further ring lies at least a ring's width away
    if {$best ne "" && $best_distance <= $ring * [dbu 20.0]} {
      break
    }
  }
  return $best
}

# ============================================================================
# Spares
# ============================================================================
# A spare is free while every input hangs on a tie net and no output has a
# net. A new gate takes the nearest free spare of its function within the
# spare radius, which keeps the leg that the spare budget allows for. New
# registers take no spare flop, because a spare keeps its own name, and the
# crossing constraints, the equivalence checks and later ECOs find
# registers by the RTL's names.
proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc free_spares {} {
  set spares [dict create]
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match spare_* [$inst getName]] || [string match TIELO* $master]} {
      continue
    }
    set free 1
    foreach iterm [signal_iterms $inst] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] ? $net ne "NULL" : ($net eq "NULL" || ![is_tie_net $net])} {
        set free 0
      }
    }
    if {$free} {
      dict lappend spares [cell_kind $master] $inst
    }
  }
  return $spares
}

set spares_used {}
set spare_for   [dict create]

proc use_spares {instances} {
  set spares [free_spares]
  set limit  [dbu $::spare_radius]
  set kept   {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $instances] {
    set kind [cell_kind [[$inst getMaster] getName]]
    if {![dict exists $spares $kind] || [$inst getPlacementStatus] eq "NONE"
        || [[$inst getMaster] isSequential]} {
      lappend kept $inst
      continue
    }
    set here [inst_centre $inst]
    set best ""
    set best_distance $limit
    foreach spare [dict get $spares $kind] {
      set gap [distance $here [inst_centre $spare]]
      if {$gap <= $best_distance} {
        set best $spare
        set best_distance $gap
      }
    }
    if {$best eq ""} {
      lappend kept $inst
      continue
    }
    dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $best]

    set pins {}
    foreach iterm [signal_iterms $inst] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    foreach iterm [signal_iterms $best] {
      if {[$iterm getNet] ne "NULL"} {
        lappend ::eco_nets [[$iterm getNet] getName]
        $iterm disconnect
      }
    }
    dict set ::spare_for [$inst getName] $best
    odb::dbInst_destroy $inst
    foreach {pin net} $pins {
      [$best findITerm $pin] connect $net
    }
    lappend ::spares_used $best
  }
  return $kept
}

# Instances of added registers by their patched names, a spare where one
# stands in
proc registers_by_name {names} {
  set instances {}
  foreach name $names {
    if {[dict exists $::spare_for $name]} {
      lappend instances [dict get $::spare_for $name]
    } else {
      lappend instances [[block] findInst $name]
    }
  }
  return $instances
}

# ============================================================================
# Clock leaves
# ============================================================================
# Port at the root of a net through buffers, and through clock gates when
# asked, or "" where another cell drives it
proc clock_root {net through_gates} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {!$through_gates} {
        return ""
      }
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs [lsearch -all -inline -not [lmap iterm [signal_iterms $driver] {
      expr {[$iterm isInputSignal] ? $iterm : ""}
    }] {}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Added registers and clock gates on a clock port are split by place into
# groups of at most leaf_group, and each group gets a leaf buffer of its own
# beside the nearest leaf buffer of that clock: the same cell on the same
# input net, so the group sees the latency of its neighbours.
proc connect_tree_clocks {registers clocks} {
  array set leaves {}
  foreach inst [[block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set port [clock_root $input 0]
    if {$port ne ""} {
      bucket_add leaves $port $inst [inst_centre $inst]
    }
  }
  set by_port [dict create]
  foreach inst $registers {
    set name [$inst getName]
    if {![dict exists $clocks $name]} {
      continue
    }
    lassign [dict get $clocks $name] kind port
    set iterm [$inst findITerm CLK]
    dict lappend by_port $port [list $iterm [inst_centre $inst]]
  }
  foreach port [lsort [dict keys $by_port]] {
    foreach members [split_group [dict get $by_port $port]] {
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member iterm place
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
      }
      set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
      set sibling [bucket_nearest leaves $port $centre]
      if {$sibling eq ""} {
        error "no leaf buffer of $port near $centre"
      }
      # A net above the leaves takes at most leaf_siblings new buffers.
      set parent [[$sibling findITerm A] getNet]
      set count [expr {[dict exists $::siblings [$parent getName]] ? [dict get $::siblings [$parent getName]] : 0}]
      dict set ::siblings [$parent getName] [incr count]
      if {$count >= $::leaf_siblings} {
        foreach key [array names leaves "$port|*"] {
          set leaves($key) [lsearch -all -inline -not -index 0 -exact $leaves($key) $sibling]
        }
      }
      set index [incr ::leaf_count]
      set buffer [odb::dbInst_create [block] [$sibling getMaster] "clkbuf_eco4_leaf_${index}"]
      set leaf [odb::dbNet_create [block] "clknet_eco4_leaf_${index}"]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect [[$sibling findITerm A] getNet]
      [$buffer findITerm Y] connect $leaf
      $buffer setLocation {*}$centre
      $buffer setPlacementStatus PLACED
      lappend ::eco_instances $buffer
      foreach member $members {
        set iterm [lindex $member 0]
        if {[$iterm getNet] ne "NULL"} {
          lappend ::eco_nets [[$iterm getNet] getName]
          $iterm disconnect
        }
        $iterm connect $leaf
      }
      lappend ::eco_nets [$leaf getName]
    }
  }
}

# ============================================================================
# Scan chains
# ============================================================================
# An added flop goes into the chain of its clock after the nearest flop of
# that clock that has a successor, so no chain gets a new end.
proc splice_chains {registers} {
  set added [dict create]
  foreach inst $registers {
    dict set added [$inst getName] 1
  }
  array set links {}
  set domains [dict create]
  foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]
        || [dict exists $added [$inst getName]]} {
      continue
    }
    set out [[$inst findITerm QN] getNet]
    if {$out eq "NULL"} {
      continue
    }
    foreach iterm [$out getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set port [clock_root [[$inst findITerm CLK] getNet] 1]
        bucket_add links $port $inst [inst_centre $inst]
        dict set domains $port 1
        break
      }
    }
  }
  set spliced 0
  foreach inst $registers {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set port [clock_root [[$inst findITerm CLK] getNet] 1]
    if {$port eq "" || ![dict exists $domains $port]} {
      error "no chain of clock '$port' for [$inst getName]"
    }
    set best [bucket_nearest links $port [inst_centre $inst]]
    set chain_net [[$best findITerm QN] getNet]
    set next ""
    foreach iterm [$chain_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $iterm
      }
    }
    set out [[$inst findITerm QN] getNet]
    if {$out eq "NULL"} {
      set out [odb::dbNet_create [block] "[$inst getName]_chain"]
      [$inst findITerm QN] connect $out
    }
    $next disconnect
    $next connect $out
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect $chain_net
    lappend ::eco_nets [$chain_net getName] [$out getName]
    incr spliced
  }
  return $spliced
}

# ============================================================================
# Clock gate sinks
# ============================================================================
# A clock gate's net takes at most leaf_sinks registers, as those of release
# 1.3 do.
set leaf_sinks  12

# ============================================================================
# Clock gate clones
# ============================================================================
# Added registers on a gate of release 1.3 that would take its net past
# leaf_sinks move to a clone of the gate: the same cell, enable and test
# enable, placed at their centre and clocked from the nearest leaf of its
# clock. The gate keeps the sinks of release 1.3 and its place, and the
# added registers go where their logic is (the read buffer's stored line
# bits lie beside the comparators, about 100 um from their slots).
set clone_gate   ICGx5_ASAP7_75t_SL
set clone_clocks [dict create]
set split_clocks [dict create]

proc clone_gates {registers} {
  set added_names [dict create]
  foreach inst $registers {
    dict set added_names [$inst getName] 1
  }
  set gates [dict create]
  foreach inst $registers {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[string match ICG* [[$driver getMaster] getName]]
            && [dict exists $::start_masters [$driver getName]]} {
          dict set gates [$driver getName] $driver
        }
      }
    }
  }
  set clones [dict create]
  foreach name [lsort [dict keys $gates]] {
    set gate [dict get $gates $name]
    set net  [[$gate findITerm GCLK] getNet]
    set moved {}
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr count
      if {[dict exists $added_names [[$iterm getInst] getName]]} {
        lappend moved $iterm
      }
    }
    if {$count <= $::leaf_sinks || [llength $moved] == 0} {
      continue
    }
    set clone [odb::dbInst_create [block] [[ord::get_db] findMaster $::clone_gate] "${name}_eco4"]
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set output [odb::dbNet_create [block] "${name}_eco4_gclk"]
    $output setSigType CLOCK
    [$clone findITerm GCLK] connect $output
    set sum_x 0
    set sum_y 0
    foreach iterm $moved {
      lassign [inst_centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $output
    }
    $clone setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $clone setPlacementStatus PLACED
    lappend ::eco_instances $clone
    lappend ::eco_nets [$net getName] [$output getName]
    dict set clones [$clone getName] [list tree [clock_root [[$gate findITerm CLK] getNet] 1]]
  }
  set ::clone_clocks $clones
  return [dict size $clones]
}

# ============================================================================
# Leaves of the clones after placement
# ============================================================================
# A clone's registers are spread by placement, and one gate cannot drive
# their wires within the slew limit. Once placed, the registers of each new
# gate are split in halves along the longer side until each group holds at
# most leaf_group, and each group gets a copy of the gate at its centre,
# clocked from the nearest leaf.
set leaf_group 6

proc split_group {sinks} {
  if {[llength $sinks] <= $::leaf_group} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1 0}]
  set ys [lmap sink $sinks {lindex $sink 1 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index [list 1 $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] \
                 [split_group [lrange $sorted $half end]]]
}

proc split_gates {gates} {
  set moved [dict create]
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks [list $iterm [inst_centre [$iterm getInst]]]
      }
    }
    if {[llength $sinks] <= $::leaf_group} {
      continue
    }
    set clocks [dict merge $::eco_register_clocks $::clone_clocks]
    lassign [dict get $clocks [$gate getName]] kind port
    set index 0
    foreach members [split_group $sinks] {
      if {$index == 0} {
        set target $gate
      } else {
        set target [odb::dbInst_create [block] [$gate getMaster] "[$gate getName]_${index}"]
        foreach pin {ENA SE} {
          [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set leaf [odb::dbNet_create [block] "[$gate getName]_${index}_gclk"]
        $leaf setSigType CLOCK
        [$target findITerm GCLK] connect $leaf
        lappend ::eco_instances $target
      }
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member iterm place
        if {$index > 0} {
          $iterm disconnect
          $iterm connect $leaf
        }
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
      }
      $target setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $target setPlacementStatus PLACED
      dict set moved [$target getName] [list tree $port]
      incr index
    }
  }
  set ::split_clocks $moved
  return [dict size $moved]
}

# Leaf buffers that the placement's groups left without a sink
proc remove_idle_leaves {} {
  foreach inst [[block] getInsts] {
    if {![string match clkbuf_eco4_leaf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] > 1} {
      continue
    }
    set ::eco_instances [lsearch -all -inline -not -exact $::eco_instances $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

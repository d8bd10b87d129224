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
set leaf_reach    20.0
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

# Once placed, each group takes the leaf within leaf_search whose latency
# best fits it: the leaves' late arrivals at SS on the placement's
# parasitics, against the median of the leaves that drive registers, less
# the delay of a clock gate for a group of gates. Groups of gates on the
# nearest leaf reached 411 ps at the registers and groups of registers 188
# ps, against a median of 317 ps.
set leaf_search    40.0
set leaf_arrivals  [dict create]
set leaf_targets   [dict create]

proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 1 $pin]
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising arrival at [get_full_name $pin]"
  }
  return $late
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc measure_leaves {} {
  estimate_parasitics -placement
  set ::leaf_arrivals [dict create]
  set register_leaves [dict create]
  set gate_delays {}
  foreach inst [[block] getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_leaf_* $name]} {
      set port [clock_root [[$inst findITerm A] getNet] 0]
      if {$port eq ""} {
        continue
      }
      set arrival [late_arrival [get_pins $name/Y]]
      dict set ::leaf_arrivals $name $arrival
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          dict lappend register_leaves $port $arrival
          break
        }
      }
    } elseif {[string match ICG* $master] && [dict exists $::start_masters $name]} {
      lappend gate_delays [expr {[late_arrival [get_pins $name/GCLK]] - [late_arrival [get_pins $name/CLK]]}]
    }
  }
  set gate_delay [median $gate_delays]
  set ::leaf_targets [dict create]
  dict for {port arrivals} $register_leaves {
    set target [median $arrivals]
    dict set ::leaf_targets $port plain $target
    dict set ::leaf_targets $port gated [expr {$target - $gate_delay}]
  }
  puts [format "leaf targets %s, clock gate delay %.1f ps" $::leaf_targets $gate_delay]
}

# Leaf of a port near a place whose latency best fits want, counting 0.5 ps
# a micron of distance; the nearest where no arrival is known
proc fitting_leaf {array_name port place want} {
  upvar 1 $array_name buckets
  if {$want eq ""} {
    return [bucket_nearest buckets $port $place]
  }
  lassign [split [bucket_key $place] ,] column row
  set rings [expr {int(ceil($::leaf_search / 20.0))}]
  set best ""
  set best_cost 1e12
  for {set dx -$rings} {$dx <= $rings} {incr dx} {
    for {set dy -$rings} {$dy <= $rings} {incr dy} {
      set key "$port|[expr {$column + $dx}],[expr {$row + $dy}]"
      if {![info exists buckets($key)]} {
        continue
      }
      foreach entry $buckets($key) {
        lassign $entry item other
        set name [$item getName]
        set gap  [expr {[distance $place $other] / double([dbu 1.0])}]
        if {$gap > $::leaf_search || ![dict exists $::leaf_arrivals $name]} {
          continue
        }
        set cost [expr {abs([dict get $::leaf_arrivals $name] - $want) + 0.5 * $gap}]
        if {$cost < $best_cost} {
          set best $item
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq ""} {
    return [bucket_nearest buckets $port $place]
  }
  return $best
}

# Added registers and clock gates on a clock port are split by place into
# groups of at most leaf_group, registers apart from gates, and each group
# gets a leaf buffer of its own beside a leaf buffer of that clock: the same
# cell on the same input net.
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
    set sort  [expr {[string match ICG* [[$inst getMaster] getName]] ? "gated" : "plain"}]
    dict lappend by_port "$port $sort" [list $iterm [inst_centre $inst]]
  }
  foreach group [lsort [dict keys $by_port]] {
    lassign $group port sort
    set want [expr {[dict exists $::leaf_targets $port] ? [dict get $::leaf_targets $port $sort] : ""}]
    foreach members [split_group [dict get $by_port $group]] {
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member iterm place
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
      }
      set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
      set sibling [fitting_leaf leaves $port $centre $want]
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
      # A group far from its sibling gets its buffer half way between them.
      # At the group's centre the buffer took the whole wire onto the net
      # above, and its input reached 92 ps of slew at SS 120 um from its
      # driver.
      set sibling_place [inst_centre $sibling]
      if {[distance $centre $sibling_place] > [dbu $::leaf_reach]} {
        set centre [list [expr {([lindex $centre 0] + [lindex $sibling_place 0]) / 2}] \
                         [expr {([lindex $centre 1] + [lindex $sibling_place 1]) / 2}]]
      }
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
# most leaf_group and spans at most leaf_span, and each group gets a copy of
# the gate at its centre. Without the span limit, groups spread over up to
# 196 um, and their latest registers came 40 ps after the added median.
set leaf_group 16
set leaf_span  20.0

# A group wider than span (in um) is halved too, however few it holds.
proc split_group {sinks {size ""} {span ""}} {
  if {$size eq ""} {
    set size $::leaf_group
  }
  set xs [lmap sink $sinks {lindex $sink 1 0}]
  set ys [lmap sink $sinks {lindex $sink 1 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size
      && ($span eq "" || [llength $sinks] == 1 || max($width, $height) <= [dbu $span])} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index [list 1 $axis] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [split_group [lrange $sorted $half end] $size $span]]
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
    if {[llength [split_group $sinks $::leaf_group $::leaf_span]] == 1} {
      continue
    }
    set clocks [dict merge $::eco_register_clocks $::clone_clocks]
    lassign [dict get $clocks [$gate getName]] kind port
    # Synthesis gave the new row gates ICGx1, whose copies reached 156 ps
    # of slew on six registers, so every copy takes the clone's cell.
    set master [[ord::get_db] findMaster $::clone_gate]
    if {[$gate getMaster] ne $master} {
      $gate swapMaster $master
    }
    # The row gates of synthesis carry their RTL names, so their copies
    # take _eco4 in theirs, as sign-off's check of the frozen tree expects
    # of every added clock cell.
    set stem [$gate getName]
    if {![string match *_eco4* $stem]} {
      append stem _eco4
    }
    set index 0
    foreach members [split_group $sinks $::leaf_group $::leaf_span] {
      if {$index == 0} {
        set target $gate
      } else {
        set target [odb::dbInst_create [block] $master "${stem}_${index}"]
        foreach pin {ENA SE} {
          [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set leaf [odb::dbNet_create [block] "${stem}_${index}_gclk"]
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

# ============================================================================
# Names and input ports
# ============================================================================
# The database holds the brackets of a register's name escaped, as the
# netlist reader stores release 1.3's. Added registers take the same form,
# or the netlist and parasitics read their brackets as bus bits and lose
# them (sign-off found 8,983 nets with partial parasitics).
proc escape_register_names {registers} {
  foreach inst $registers {
    set name [$inst getName]
    set escaped [string map {[ \\[ ] \\]} $name]
    if {[string first "\\\[" $name] < 0 && $escaped ne $name} {
      $inst rename $escaped
      if {[dict exists $::eco_register_clocks $name]} {
        dict set ::eco_register_clocks $escaped [dict get $::eco_register_clocks $name]
        dict unset ::eco_register_clocks $name
      }
    }
  }
}

# New cells on an input port's net move behind the port's input buffer, as
# every load of release 1.3 stands, since sign-off wants a buffer between
# each port and its logic.
proc move_port_loads {} {
  set added [dict create]
  foreach inst $::eco_instances {
    dict set added [$inst getName] 1
  }
  foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}
        || [$bterm getName] in $::case_ports} {
      continue
    }
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[string match input* [[$iterm getInst] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      continue
    }
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $buffer && [dict exists $added [[$iterm getInst] getName]]} {
        $iterm disconnect
        $iterm connect $output
        lappend ::eco_nets [$net getName] [$output getName]
      }
    }
  }
}

# ============================================================================
# Scan enable
# ============================================================================
# Cells on the scan_en port, which only the edits put there, take it from
# the enable net of the nearest cell of release 1.3, so that they see the
# delay of the enable tree as their neighbours do. Left on the port, they
# were buffered from it anew in placement, as a second enable tree beside
# release 1.3's. They are split by place into groups of at most
# enable_group, and each group gets a buffer of its own on that net. A net
# of release 1.3 takes at most enable_loads such buffers: with one load for
# each added cell, the nets near the read buffer were full before a third
# of its 12,616 added flops had an enable.
set enable_loads  4
set enable_group  16
set enable_buffer BUFx2_ASAP7_75t_R
set enable_count  0

proc join_enable_nets {} {
  set port_net [[[block] findBTerm scan_en] getNet]
  array set sources {}
  set added {}
  foreach inst [[block] getInsts] {
    set pin [$inst findITerm SE]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[$pin getNet] eq $port_net} {
      lappend added [list $pin [inst_centre $inst]]
    } else {
      bucket_add sources enable $inst [inst_centre $inst]
    }
  }
  set master [[ord::get_db] findMaster $::enable_buffer]
  set loads  [dict create]
  set joined 0
  foreach members [split_group $added $::enable_group] {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1 0]
      incr sum_y [lindex $member 1 1]
    }
    set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]

    # A source whose net is full is taken out of its bucket, and the next
    # nearest is sought.
    while 1 {
      set source [bucket_nearest sources enable $centre]
      if {$source eq ""} {
        error "no scan enable net near $centre"
      }
      set net [[$source findITerm SE] getNet]
      set name [$net getName]
      if {![dict exists $loads $name] || [dict get $loads $name] < $::enable_loads} {
        break
      }
      set place [inst_centre $source]
      set key "enable|[bucket_key $place]"
      set sources($key) [lsearch -all -inline -not -exact $sources($key) [list $source $place]]
    }
    dict incr loads $name

    set index  [incr ::enable_count]
    set buffer [odb::dbInst_create [block] $master "scanbuf_eco4_${index}"]
    set output [odb::dbNet_create [block] "scan_en_eco4_${index}"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$centre
    $buffer setPlacementStatus PLACED
    lappend ::eco_instances $buffer
    foreach member $members {
      set pin [lindex $member 0]
      $pin disconnect
      $pin connect $output
      incr joined
    }
    lappend ::eco_nets $name [$output getName]
  }
  return $joined
}

# ============================================================================
# Registers clocked with their launch
# ============================================================================
# A register named here (a pattern, then the pattern of its launch flops)
# is clocked from the clock net of the nearest of its launch flops, not
# from the subtree of the added sinks. No register needs it now: line_same
# takes registered per-slot results of the compare of the crossing's head
# line with the stored lines (the read buffer's RTL, same-line order), and
# its paths start at flops of the subtree.
set launch_clocks {}

proc clock_from_launch {} {
  foreach {name pattern} $::launch_clocks {
    set registers {}
    set launches  {}
    foreach inst [[block] getInsts] {
      if {[string match $name [$inst getName]]} {
        lappend registers $inst
      } elseif {[string match $pattern [$inst getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
        lappend launches $inst
      }
    }
    if {$registers eq {} || $launches eq {}} {
      error "no register $name or $pattern"
    }
    foreach inst $registers {
      set here [inst_centre $inst]
      set best ""
      set best_distance 1e12
      foreach other $launches {
        set gap [distance $here [inst_centre $other]]
        if {$gap < $best_distance} {
          set best $other
          set best_distance $gap
        }
      }
      set pin [$inst findITerm CLK]
      set net [[$best findITerm CLK] getNet]
      if {[$pin getNet] ne "NULL"} {
        lappend ::eco_nets [[$pin getNet] getName]
        $pin disconnect
      }
      $pin connect $net
      lappend ::eco_nets [$net getName]
    }
  }
}

# ============================================================================
# Subtree of the added sinks
# ============================================================================
# The added gates and plain registers of each clock hang on one new net,
# and the tree builder builds a subtree on that net alone. The subtree's
# root buffer takes the clock from the port's net, beside the port's own
# load, and that is the only load it adds to release 1.3's tree. The
# subtree of clk_core's 12,600 added registers reaches its gates some 280
# ps after its root at SS, so no net of release 1.3 below the port leaves
# room for it. A tap on clknet_0_clk_core also made release 1.3's
# registers 7 ps later. Delay buffers behind the root buffer then bring
# the added registers' median up to release 1.3's.
set subtree_root_cell  BUFx4_ASAP7_75t_SL
set subtree_delay_cell BUFx4_ASAP7_75t_SL
set subtree_delays     12

# The builder's own root drives the long wire from the port to the sinks.
# As a BUFx4 it put the added registers 21 ps later than as a BUFx16f. The
# root buffer on the port's net stays small, because a BUFx16f there made
# release 1.3's registers 5 ps later.
set subtree_trunk_cell BUFx16f_ASAP7_75t_SL

# Each delay buffer adds about 22 ps at SS, and the added median is left
# to lead release 1.3's by up to subtree_lead, not to trail it, because
# release 1.3's own latest registers come within 4 to 10 ps of the
# insertion limit once the stage has routed its tree again.
set subtree_lead       20.0

# With the block's skew limit of 15 ps the builder padded the subtree to an
# added median 16 ps past release 1.3's (387 ps at SS on placement
# parasitics). At 45 ps the median came to 366 ps, and the subtree's own
# skew stays far below the limit.
set subtree_max_skew   45
set subtree_figures    [dict create]

# Cells and nets of release 1.3's tree: each cell's master, place and
# clock pins' nets, and each net's pins on those cells
proc frozen_tree {} {
  lassign [clock_tree] cells nets
  set record [dict create]
  dict for {name inst} $cells {
    if {![dict exists $::start_masters $name]} {
      continue
    }
    set pins {}
    foreach iterm [signal_iterms $inst] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $nets [$net getName]]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set record cell $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  dict for {name net} $nets {
    if {![dict exists $::start_pins $name]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $::start_masters [$inst getName]]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    dict set record net $name [lsort $pins]
  }
  return $record
}

# Differences between two records of frozen_tree, as readable lines
proc tree_changes {before after} {
  set changes {}
  foreach kind {cell net} {
    dict for {name value} [dict get $before $kind] {
      if {![dict exists $after $kind $name]} {
        lappend changes "$kind $name is gone"
      } elseif {[dict get $after $kind $name] ne $value} {
        lappend changes "$kind $name: $value -> [dict get $after $kind $name]"
      }
    }
  }
  return $changes
}

# Register clock pins behind a net, through buffers and clock gates
proc sinks_behind {net} {
  set pins {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]] || ![$master isSequential]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {![is_macro $inst]} {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# Late arrivals at SS of every eighth pin
proc sample_arrivals {pins} {
  set arrivals {}
  set index 0
  foreach pin $pins {
    if {[incr index] % 8 == 0} {
      lappend arrivals [late_arrival $pin]
    }
  }
  return $arrivals
}

# Register clock pins of release 1.3 on a port. The timer gives names
# without the database's escapes.
proc frozen_registers {port} {
  set pins {}
  foreach pin [clock_sinks $port] {
    set name [get_full_name [get_cells -of_objects $pin]]
    set escaped [string map {[ \\[ ] \\]} $name]
    if {[dict exists $::start_masters $name] || [dict exists $::start_masters $escaped]} {
      lappend pins $pin
    }
  }
  return $pins
}

# A delay buffer goes in between the root buffer and the net that it drove.
proc add_root_delay {root suffix index} {
  set output [[$root findITerm Y] getNet]
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::subtree_delay_cell] \
                "clkbuf_eco4_delay_${suffix}_$index"]
  set net [odb::dbNet_create [block] "clknet_eco4_delay_${suffix}_$index"]
  $net setSigType CLOCK
  [$root findITerm Y] disconnect
  [$root findITerm Y] connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$root getLocation]
  $buffer setPlacementStatus PLACED
  lappend ::eco_instances $buffer
  lappend ::eco_nets [$net getName]
}

proc build_subtree {port root} {
  set suffix [regsub {^clk_} $port ""]
  set net    [[$root findITerm Y] getNet]

  # Release 1.3's tree is held while the builder runs, and every cell and
  # net that it adds is named as an added one. The builder legalizes its
  # cells by shifting those beside them, so held cells are locked too. The
  # added gates are held as well: the builder sized them up to ICGx8DC, and
  # those beside the write buffer's banks then found room only 35 um from
  # their registers and their leaf, with 125 ps of slew at their clock pin.
  set before [frozen_tree]
  set held {}
  foreach kind {cell net} {
    foreach name [dict keys [dict get $before $kind]] {
      set object [expr {$kind eq "cell" ? [[block] findInst $name] : [[block] findNet $name]}]
      if {![$object isDoNotTouch]} {
        $object setDoNotTouch 1
        lappend held $object
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set locked {}
  foreach inst [[block] getInsts] {
    set gate [expr {[$inst isDoNotTouch] && [string match ICG* [[$inst getMaster] getName]]}]
    if {[$inst getPlacementStatus] eq "PLACED" && ([dict exists $::held_cells [$inst getName]] || $gate)} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set old_cells [dict create]
  foreach inst [[block] getInsts] {
    dict set old_cells [$inst getName] 1
  }
  set old_nets [dict create]
  foreach other [[block] getNets] {
    dict set old_nets [$other getName] 1
  }

  set block_skew $::clock_max_skew
  set ::clock_max_skew $::subtree_max_skew
  clock_tree_synthesis -clk_nets [$net getName] -root_buf $::subtree_trunk_cell -buf_list $::clock_buffers \
    {*}[clock_tree_options]
  set ::clock_max_skew $block_skew

  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach object $held {
    $object setDoNotTouch 0
  }
  set added 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name]} {
      continue
    }
    if {![string match clkbuf_eco4_* $name] && ![string match *_eco4* $name]} {
      $inst rename "clkbuf_eco4_${suffix}_[incr ::leaf_count]"
    }
    lappend ::eco_instances $inst
    dict set ::legalized [$inst getName] 1
    incr added
  }
  foreach other [[block] getNets] {
    set name [$other getName]
    if {![dict exists $old_nets $name] && ![string match *_eco4* $name]} {
      $other rename "clknet_eco4_${suffix}_[incr ::leaf_count]"
    }
  }
  set changes [tree_changes $before [frozen_tree]]
  if {[llength $changes] > 0} {
    error "the tree builder changed release 1.3's tree: [lrange $changes 0 4]"
  }

  # Delay buffers go in one at a time while the added registers' median
  # leads by more than subtree_lead.
  set frozen_pins [frozen_registers $port]
  set added_pins  [sinks_behind $net]
  set delays 0
  while 1 {
    estimate_parasitics -placement
    set target [median [sample_arrivals $frozen_pins]]
    set middle [median [sample_arrivals $added_pins]]
    puts [format "subtree %s: %d delay buffers, added median %.1f ps, release 1.3 median %.1f ps" \
            $port $delays $middle $target]
    if {$middle >= $target - $::subtree_lead || $delays >= $::subtree_delays} {
      break
    }
    add_root_delay $root $suffix [incr delays]
  }
  dict set ::subtree_figures $port [list [expr {$added + $delays}] [llength $added_pins] $delays $middle $target]
  return [expr {$added + $delays}]
}

# Each port's sinks move to its root net first, so that the leaves they
# leave are gone before the tree is built.
proc build_subtrees {clocked} {
  set by_port [dict create]
  foreach name [dict keys $clocked] {
    lassign [dict get $clocked $name] kind port
    dict lappend by_port $port [[lindex [registers_by_name [list $name]] 0] findITerm CLK]
  }
  set roots [dict create]
  dict for {port sinks} $by_port {
    set suffix [regsub {^clk_} $port ""]
    set tap  [[[block] findBTerm $port] getNet]
    set root [odb::dbInst_create [block] [[ord::get_db] findMaster $::subtree_root_cell] "clkbuf_eco4_root_$suffix"]
    set net  [odb::dbNet_create [block] "clknet_eco4_root_$suffix"]
    $net setSigType CLOCK
    [$root findITerm A] connect $tap
    [$root findITerm Y] connect $net
    foreach iterm $sinks {
      if {[$iterm getNet] ne "NULL"} {
        lappend ::eco_nets [[$iterm getNet] getName]
        $iterm disconnect
      }
      $iterm connect $net
    }
    foreach iterm [$tap getITerms] {
      if {[$iterm getInst] ne $root} {
        set load [$iterm getInst]
      }
    }
    $root setLocation {*}[$load getLocation]
    $root setPlacementStatus PLACED
    lappend ::eco_instances $root
    lappend ::eco_nets [$tap getName] [$net getName]
    dict set roots $port $root
  }
  remove_idle_leaves
  legalize_changed

  set added 0
  dict for {port root} $roots {
    incr added [build_subtree $port $root]
  }
  return $added
}

# ----------------------------------------------------------------------------
# eco2.tcl
# Procedures that the stages of ECO 2 share
# ----------------------------------------------------------------------------
# Sourced after flow/common.tcl, with the design and its constraints read.

# ============================================================================
# Start state
# ============================================================================
# The masters and places of release 1.1's cells, read from the start
# database, so that each stage can tell its swaps, resized cells and moves.
proc read_start_state {} {
  set ::start_masters [dict create]
  set ::start_places  [dict create]
  foreach inst [[block] getInsts] {
    dict set ::start_masters [$inst getName] [[$inst getMaster] getName]
    dict set ::start_places  [$inst getName] [$inst getLocation]
  }
}

# A cell's master without its threshold, and the threshold alone
proc cell_function {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} function
  return $function
}

proc cell_threshold {master} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> threshold]} {
    return ""
  }
  return $threshold
}

# Counts of the start cells whose master changed: threshold only, size, and
# the cells that moved
proc change_counts {} {
  set swapped 0
  set resized 0
  set moved   0
  set added   0
  foreach inst [[block] getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $::start_masters $name]} {
      if {![is_filler $inst]} {
        incr added
      }
      continue
    }
    set start [dict get $::start_masters $name]
    if {$start ne $master} {
      if {[cell_function $start] eq [cell_function $master]} {
        incr swapped
      } else {
        incr resized
      }
    }
    if {[dict get $::start_places $name] ne [$inst getLocation]} {
      incr moved
    }
  }
  return [dict create threshold_swaps $swapped resized_cells $resized moved_cells $moved added_cells $added]
}

proc is_filler {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# ============================================================================
# Clock tree
# ============================================================================
# The tree's cells and nets, from each clock port down to the register,
# clock gate and SRAM clock pins
proc clock_tree {} {
  set cells [dict create]
  set nets  [dict create]
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [[block] findBTerm [get_full_name $source]]
      lappend pending [$bterm getNet]
    }
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_macro $inst] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        continue
      }
      dict set cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [list $cells $nets]
}

# Worst slew at the input pins of a net in one scene
proc net_load_slew {net scene} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
    foreach {match early late} [regexp -all -inline {[\^v] ([0-9.]+):([0-9.]+)} $text] {
      set worst [expr {max($worst, $early, $late)}]
    }
  }
  return $worst
}

# The clock nets whose pins' slew lies above the guard, worst first
proc clock_nets_over {nets scene guard} {
  set rows {}
  dict for {name net} $nets {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set slew [net_load_slew $net $scene]
    if {$slew > $guard} {
      lappend rows [list $name $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $rows]
}

# Worst clock-pin slew over the tree, and its net
proc worst_clock_slew {nets scene} {
  set worst 0.0
  set where ""
  dict for {name net} $nets {
    set slew [net_load_slew $net $scene]
    if {$slew > $worst} {
      set worst $slew
      set where $name
    }
  }
  return [list $worst $where]
}

# ============================================================================
# Held objects
# ============================================================================
# Cells and nets that a repair may not touch, with a way to free them again
proc hold_objects {objects} {
  set held {}
  foreach object $objects {
    if {![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend held $object
    }
  }
  return $held
}

proc release_objects {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# ============================================================================
# Reports
# ============================================================================
proc report_lines {name lines} {
  set file [open $::report_dir/$name.txt a]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}

# Worst slack of any path in one scene
proc worst_path_slack {delay scene} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $delay path in $scene"
  }
  return $worst
}

# Worst setup at SS, hold at FF and clock-pin slew at SS, as report lines;
# the clock tree's nets are in ::tree_nets
proc timing_lines {label} {
  lassign [worst_clock_slew $::tree_nets slow] slew net
  return [list \
    [format "%-30s %.1f" ${label}_setup_slow_ps [worst_path_slack max slow]] \
    [format "%-30s %.1f" ${label}_hold_fast_ps  [worst_path_slack min fast]] \
    [format "%-30s %.1f" ${label}_clock_slew_slow_ps $slew] \
    [format "%-30s %s"   ${label}_clock_slew_net $net]]
}

# Changed cells against the start state, with keys that begin with the
# prefix, and the count of cells of each threshold
proc change_lines {prefix} {
  set lines {}
  dict for {key value} [change_counts] {
    lappend lines [format "%-30s %d" $prefix$key $value]
  }
  dict for {threshold count} [threshold_mix] {
    lappend lines [format "%-30s %d" cells_$threshold $count]
  }
  return $lines
}

# The worst setup paths at SS and hold paths at FF of a stage
proc report_worst_paths {name} {
  foreach {check delay scene} {setup max slow hold min fast} {
    report_checks -path_delay $delay -scenes $scene -group_path_count $::path_report_count \
      -fields {fanout capacitance slew input_pin net} -digits 1 > $::report_dir/${name}_$check.rpt
  }
}

proc threshold_mix {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[block] getInsts] {
    set threshold [cell_threshold [[$inst getMaster] getName]]
    if {$threshold ne "" && ![is_filler $inst] && ![is_physical_only $inst]} {
      dict incr counts $threshold
    }
  }
  return $counts
}

# ----------------------------------------------------------------------------
# check_clock_tree.tcl
# Insertion delay, skew and crossing offset per corner
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] open_layout.tcl]

# Limits of the specification, in ps
set insertion_limit 350.0
set skew_limit      80.0
set crossing_limit  20.0

set tree_clocks      {clk_core clk_fab}
set corners          {SS TT FF}
set crossing_corners {SS FF}
set crossing_unit    u_fab_xing

# ============================================================================
# Layout
# ============================================================================
if {[catch {
  open_layout [list [list func [environment CHECK_SDC]]] $corners
} message]} {
  puts "error: $message"
  verdict "clock tree" FAIL "the layout cannot be timed" 2
}

# The figures describe the trees, so the derates are taken off. The late
# arrival is read: it loads each pin with its nominal capacitance, and the
# early one with the low end of the pin's capacitance range.
unset_timing_derate

proc late_rise_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {(?:\^\)|^|\n)\s*r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival at [get_full_name $pin] in $scene"
  }
  return $late
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ============================================================================
# Sinks
# ============================================================================
# Register and macro clock pins of each clock. Clock gates are stages of the
# tree and are not among the edge-triggered registers.
set macro_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict set macro_names [string map {\\ ""} [$inst getName]] 1
  }
}

set failures {}
set means [dict create]
foreach clock $tree_clocks {
  set pins   [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
  set macros 0
  foreach pin $pins {
    if {[dict exists $macro_names [get_full_name [get_cells -of_objects $pin]]]} {
      incr macros
    }
  }
  if {[llength $pins] == 0} {
    puts "error: $clock reaches no register"
    verdict "clock tree" FAIL "$clock has no sinks" 2
  }
  puts "FIGURE sinks_${clock} [llength $pins]"
  puts "FIGURE macro_sinks_${clock} $macros"

  # Latency from the port to each sink
  foreach corner $corners {
    set arrivals {}
    set crossing {}
    foreach pin $pins {
      set arrival [late_rise_arrival $pin func_$corner]
      lappend arrivals $arrival
      if {[string match "${crossing_unit}.*" [get_full_name $pin]]} {
        lappend crossing $arrival
      }
    }
    set latest   [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set skew     [expr {$latest - $earliest}]
    puts [format "FIGURE latency_min_%s_%s_ps %.1f" $clock $corner $earliest]
    puts [format "FIGURE latency_max_%s_%s_ps %.1f" $clock $corner $latest]
    puts [format "FIGURE skew_%s_%s_ps %.1f" $clock $corner $skew]
    if {$latest > $insertion_limit} {
      lappend failures [format "%s insertion %.1f ps at %s" $clock $latest $corner]
    }
    if {$skew > $skew_limit} {
      lappend failures [format "%s skew %.1f ps at %s" $clock $skew $corner]
    }
    if {[llength $crossing] > 0} {
      dict set means $clock $corner [mean $crossing]
    }
  }
}

# ============================================================================
# Crossing
# ============================================================================
# Mean arrival of clk_fab against clk_core at the 2:1 crossing's registers
foreach corner $crossing_corners {
  if {![dict exists $means clk_core $corner] || ![dict exists $means clk_fab $corner]} {
    puts "error: no register of $crossing_unit on both clocks"
    verdict "clock tree" FAIL "the crossing registers are not found" 2
  }
  set offset [expr {[dict get $means clk_fab $corner] - [dict get $means clk_core $corner]}]
  puts [format "FIGURE crossing_offset_%s_ps %.1f" $corner $offset]
  if {abs($offset) > $crossing_limit} {
    lappend failures [format "crossing offset %.1f ps at %s" $offset $corner]
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "over the limit: $failure"
  }
  verdict "clock tree" FAIL "[llength $failures] figures over their limits, the first [lindex $failures 0]" 1
}
verdict "clock tree" PASS [format "insertion within %.0f ps, skew within %.0f ps and crossing offset within %.0f ps" \
                             $insertion_limit $skew_limit $crossing_limit]

# ----------------------------------------------------------------------------
# 8_cts.tcl
# Clock trees, timing repair at both corners
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

open_stage 7_detail_place $corners
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ============================================================================
# Trees
# ============================================================================
# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the registers. Each SRAM clock pin gets a buffer beside it, which
# the tree balances as one of the register leaves. Large buffers there made
# the builder deepen the whole tree by about 70 ps, so they go in small and
# are sized up once it is built.
set macro_buffers {}
set macro_pins    {}
set count         0
foreach inst [[block] getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  set box [[$inst findITerm $macro_clock_pin] getBBox]
  set pin [get_pins [$inst getName]/$macro_clock_pin]
  lappend macro_pins $pin
  lappend macro_buffers [insert_buffer -buffer_cell $macro_clock_cell -load_pins $pin \
    -location [list [microns [$box xCenter]] [microns [$box yCenter]]] \
    -buffer_name macro_clock_buffer_$count -net_name macro_clock_$count]
  incr count
}
set_clock_tree_leaves $macro_buffers

clock_tree_synthesis -buf_list $clock_buffers {*}[clock_tree_options]
report_cts -out_file $report_dir/8_cts_trees.rpt

set drive [[ord::get_db] findMaster $macro_clock_drive]
foreach buffer $macro_buffers {
  [[block] findInst [get_full_name $buffer]] swapMaster $drive
}
estimate_parasitics -placement

foreach pin $macro_pins {
  set arrivals {}
  foreach corner $corners {
    lappend arrivals [format "%s %.1f ps" $corner [rising_arrivals clk_core $corner [list $pin]]]
  }
  puts [format "Macro clock %-40s %s" [get_full_name $pin] [join $arrivals ", "]]
}

# ============================================================================
# Fabric clock against the core clock
# ============================================================================
# Registers at either end of a path between the two clocks
proc crossing_sinks {clock other} {
  set cells [dict create]
  foreach {from to} [list $clock $other $other $clock] {
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                   -group_path_count 100000 -endpoint_path_count 1] {
      foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  set pins {}
  foreach pin [clock_sinks $clock] {
    if {[dict exists $cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mean arrival of clk_core less that of clk_fab at the crossing registers,
# one figure a corner
proc crossing_gaps {core_pins fab_pins} {
  set gaps {}
  foreach corner $::corners {
    lappend gaps [expr {[mean [rising_arrivals clk_core $corner $core_pins]] \
                        - [mean [rising_arrivals clk_fab $corner $fab_pins]]}]
  }
  return $gaps
}

set core_crossing [crossing_sinks clk_core clk_fab]
set fab_crossing  [crossing_sinks clk_fab clk_core]
puts "Crossing registers: [llength $core_crossing] on clk_core, [llength $fab_crossing] on clk_fab"

# One buffer at a time goes in at the root, where it delays every branch
# alike, until the later corner is inside the window.
set fab_port_net [[[block] findBTerm clk_fab] getNet]
set delays 0
set gaps [crossing_gaps $core_crossing $fab_crossing]
while {[tcl::mathfunc::max {*}$gaps] > $crossing_window} {
  if {[tcl::mathfunc::min {*}$gaps] < 0 || $delays >= $fab_delay_limit} {
    error "clk_fab cannot be brought within $crossing_window ps of clk_core: gaps $gaps ps"
  }
  set pin [lindex [$fab_port_net getBTerms] 0]
  set box [[lindex [$pin getBPins] 0] getBBox]
  insert_buffer -buffer_cell $fab_delay_cell -net [$fab_port_net getName] \
    -location [list [microns [$box xCenter]] [expr {[microns [$box yMax]] + 2.0 * $delays + 1.0}]] \
    -buffer_name clk_fab_delay -net_name clk_fab_delayed
  incr delays
  estimate_parasitics -placement
  set gaps [crossing_gaps $core_crossing $fab_crossing]
}
foreach corner $corners gap $gaps {
  puts [format "clk_core after clk_fab at the crossing registers, %s: %.1f ps" $corner $gap]
}
if {[tcl::mathfunc::min {*}$gaps] < -$crossing_window} {
  error "clk_fab arrives after clk_core at the crossing registers: gaps $gaps ps"
}
puts "Root delay buffers on clk_fab: $delays"

# ============================================================================
# Shift enable tree
# ============================================================================
# Levels of buffers from the port to the scan enable pins, and the largest
# fanout of a net in the tree
set scan_depth   0
set scan_fanout  0
set scan_ends    0
set level        0
set pending      [list [[[block] findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set next {}
  foreach net $pending {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SE"} {
        incr scan_ends
        set scan_depth [expr {max($scan_depth, $level)}]
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set scan_fanout [expr {max($scan_fanout, $loads)}]
  }
  set pending $next
  incr level
}
puts "scan_en tree: $scan_ends enable pins, $scan_depth levels of buffers, largest fanout $scan_fanout"
if {$scan_depth == 0} {
  error "scan_en reaches its enable pins without a buffer tree"
}

# ============================================================================
# Repair at both corners
# ============================================================================
# The port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin

# Delay cells are freed for hold repair alone, and the cells it adds are
# counted for their share of the area. Shift mode times scan_en as an input,
# where the functional constraints hold it at 0, so it is let free here and
# its hold paths into the enable pins are repaired too.
set before [dict create]
foreach inst [[block] getInsts] {
  dict set before [$inst getName] 1
}
unset_dont_use $hold_cells
unset_case_analysis [get_ports $case_ports]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $case_ports]
set_dont_use $hold_cells

detailed_placement
check_placement -report_file_name $report_dir/8_cts_placement.rpt
estimate_parasitics -placement

# Hold cells
set hold_count   0
set hold_masters [dict create]
set hold_area    0.0
set cell_area    0.0
foreach inst [[block] getInsts] {
  if {[is_macro $inst] || [is_physical_only $inst]} {
    continue
  }
  set area [master_area [$inst getMaster]]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before [$inst getName]]} {
    dict incr hold_masters [[$inst getMaster] getName]
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}

dict for {master count} $hold_masters {
  puts [format "Hold cells %-26s %6d" $master $count]
}

# ============================================================================
# Reports and checks
# ============================================================================
report_checks -path_delay max -group_path_count $path_report_count \
  -fields {fanout capacitance slew input_pin net} -digits 1 > $report_dir/8_cts_setup.rpt
report_checks -path_delay min -group_path_count $path_report_count \
  -fields {fanout capacitance slew input_pin net} -digits 1 > $report_dir/8_cts_hold.rpt
report_clock_skew -digits 1 > $report_dir/8_cts_skew.rpt

stage_report 8_cts
set figures [corner_report 8_cts]
set file [open $report_dir/8_cts.txt a]
foreach line [list \
    [format "%-30s %d"   fab_root_delays      $delays] \
    [format "%-30s %.1f" crossing_gap_slow_ps [lindex $gaps 0]] \
    [format "%-30s %.1f" crossing_gap_fast_ps [lindex $gaps 1]] \
    [format "%-30s %d"   scan_en_levels       $scan_depth] \
    [format "%-30s %d"   scan_en_fanout       $scan_fanout] \
    [format "%-30s %d"   hold_cells           $hold_count] \
    [format "%-30s %.2f" hold_area_pct        [expr {100.0 * $hold_area / $cell_area}]]] {
  puts $line
  puts $file $line
}
close $file

save_stage 8_cts

foreach clock {clk_core clk_fab} {
  lassign [dict get $figures [list $clock slow]] latest earliest average skew
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    error [format "%s at the slow corner: insertion %.1f ps, skew %.1f ps" $clock $latest $skew]
  }
}

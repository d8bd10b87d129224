# ----------------------------------------------------------------------------
# 14_repair.tcl
# ECO 4 repair on the routed block
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. eco2 eco2.tcl]
source [file join [file dirname [info script]] .. eco3 settings.tcl]
source [file join [file dirname [info script]] .. .. tools grade_hooks.tcl]
source [file join [file dirname [info script]] registers.tcl]
source [file join [file dirname [info script]] placement.tcl]

set ::clock_tree_built 1
open_stage 12_route $corners
file delete $report_dir/14_repair.txt

# The threshold swaps keep every footprint, so the routed wires and the
# parasitics that 13_swap extracted from them still hold.
proc swap_master {name master} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name to swap"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
}
source $build_dir/13_swap_masters.tcl
foreach corner $corners {
  read_spef -corner $corner $build_dir/13_swap.spef
}

read_start_state
lassign [clock_tree] tree_cells tree_nets
report_lines 14_repair [timing_lines start]

# Hold slack aimed at on the extracted parasitics, which read up to 3 ps
# kinder than sign-off on the third layout; the slew aimed at on the
# scan-enable nets (the kit's limit is 320 ps), as a margin in percent
set repair_hold_margin  6
set enable_slew_margin  15
set clock_slew_guard    55
set eco_padding         1

# Nets that lose their wires besides those of changed cells
set rewired [dict create]

# The clock tree, the SRAMs, the spares (whose function and drive the
# spare check counts) and the registers of clock nets over the guard, since
# a larger flop has a larger clock pin. A threshold swap may take a used
# spare.
proc held_for_repair {{spares 1}} {
  set objects [concat [dict values $::tree_cells] [dict values $::tree_nets]]
  foreach inst [[block] getInsts] {
    if {[is_macro $inst] || ($spares && [string match spare_* [$inst getName]])} {
      lappend objects $inst
    }
  }
  foreach row [clock_nets_over $::tree_nets slow $::clock_slew_guard] {
    foreach iterm [[[block] findNet [lindex $row 0]] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        lappend objects [$iterm getInst]
      }
    }
  }
  return [hold_objects $objects]
}

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
remove_fillers
global_route -start_incremental

# ============================================================================
# Clock of the head line address
# ============================================================================
# The crossing's head line address reaches the 256 stored lines through
# eight levels of buffers. Its 46 registers launch near-equal paths into
# line_same and slot_sent_match that miss setup at SS, and sizing their
# buffers does not close them. The paths into the head registers
# have 35 ps or more to spare. Each head register whose paths onward miss
# head_target therefore tries the added leaves within head_reach, timed
# with its clock pin on each, and keeps the one that leaves the most of its
# onward slack and of its input slack less head_margin. A leaf further away
# lengthens the clock wire more than the earlier leaf gives. A leaf takes
# no register where that leaves another of its registers under head_target,
# or its pins over head_slew (the clock-slew limit is 60 ps).
set head_target 12.0
set head_margin 10.0
set head_reach  16.0
set head_slew   57.0

proc leaf_arrival {leaf} {
  return [late_arrival [get_pins [$leaf getName]/Y]]
}

proc pin_slack {cell names} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    if {[lsearch -exact $names [get_property $pin lib_pin_name]] >= 0} {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc head_score {cell} {
  return [expr {min([pin_slack $cell {QN}], [pin_slack $cell {D SI}] - $::head_margin)}]
}

# Worst setup slack of the other registers on a leaf net, which a new sink
# makes later
proc leaf_worst {net skip} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] ne $skip} {
      set worst [expr {min($worst, [pin_slack $cell {D SI Q QN}])}]
    }
  }
  return $worst
}

set added_leaves {}
foreach inst [[block] getInsts] {
  if {[string match clkbuf_leaf_*_clknet_eco4_root_core [$inst getName]]} {
    lappend added_leaves $inst
  }
}

set head_start [worst_path_slack max slow]
set head_moves {}
foreach cell [get_cells {u_fab_xing.read_head_addr*}] {
  if {[pin_slack $cell {QN}] >= $head_target} {
    continue
  }
  set inst  [sta::sta_to_db_inst $cell]
  set clock [$inst findITerm CLK]
  set start [$clock getNet]
  set name  [get_full_name $cell]
  set best  $start
  set best_score [head_score $cell]
  foreach leaf $added_leaves {
    set net [[$leaf findITerm Y] getNet]
    if {$net eq $start
        || [distance [inst_centre $leaf] [inst_centre $inst]] > [dbu $head_reach]} {
      continue
    }
    set others [leaf_worst $net $name]
    $clock disconnect
    $clock connect $net
    set score [head_score $cell]
    if {$score > $best_score && [leaf_worst $net $name] >= min($others, $head_target)
        && [net_load_slew $net slow] <= $head_slew} {
      set best $net
      set best_score $score
    }
  }
  $clock disconnect
  $clock connect $best
  if {$best ne $start} {
    dict set rewired [$start getName] 1
    dict set rewired [$best getName] 1
    lappend head_moves [list $clock $start]
  }
}

# The moves stand together only where they raise the worst slack.
set head_end [worst_path_slack max slow]
if {$head_end < $head_start} {
  foreach move $head_moves {
    lassign $move clock start
    $clock disconnect
    $clock connect $start
  }
  set head_moves {}
  set rewired [dict create]
}
report_lines 14_repair [list \
  [format "%-30s %d" head_registers_moved [llength $head_moves]] \
  [format "%-30s %.1f" head_setup_before_ps $head_start] \
  [format "%-30s %.1f" head_setup_after_ps [worst_path_slack max slow]]]
report_checks -from [get_cells {u_fab_xing.read_head_addr*}] -path_delay max -scenes slow \
  -group_path_count 10 -endpoint_path_count 1 -format end -digits 1

# ============================================================================
# Scan-enable slew
# ============================================================================
# The buffers that the edit stage sized on global routes drive up to 39 fF
# of extracted wire on the scan-enable nets of the added registers, and
# reach 372 ps at SS. The enable is free here, since the timer gives no
# slew behind a constant.
set held [held_for_repair]
with_start_locked {
  unset_case_analysis [get_ports $case_ports]
  repair_design -slew_margin $enable_slew_margin -cap_margin $route_cap_margin
  set_case_analysis 0 [get_ports $case_ports]
}
release_objects $held

# ============================================================================
# Threshold swaps
# ============================================================================
# Re-placing release 1.3's gates left a band of paths 5 to 11 ps short at
# SS, many of them on R and L cells that the swap stage left. Every R or L
# cell on a path under
# swap_margin goes to SL. A swap keeps the footprint and the wires, and the
# hold repair below mends what it makes faster.
set swap_margin 8
set swap_rounds 4
set swap_paths  2000

proc faster_master {master} {
  if {![regexp {^(\w+)_ASAP7_75t_(R|L)$} $master -> cell]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
}

set held [held_for_repair 0]
set swapped 0
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set count 0
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count $swap_paths \
                  -endpoint_path_count 1 -slack_max $swap_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set faster [faster_master [[$inst getMaster] getName]]
      if {$faster ne "NULL" && ![$inst isDoNotTouch]} {
        $inst swapMaster $faster
        incr count
      }
    }
  }
  puts [format "threshold round %d: %d swaps, worst setup slack %.1f ps" \
          $round $count [worst_path_slack max slow]]
  incr swapped $count
  if {$count == 0} {
    break
  }
}
release_objects $held
report_lines 14_repair [list \
  [format "%-30s %d" threshold_swaps_slvt $swapped] \
  [format "%-30s %.1f" swapped_setup_slow_ps [worst_path_slack max slow]]]

# ============================================================================
# Hold
# ============================================================================
# Hold buffers go last, beside their loads.
set held [held_for_repair]
with_start_locked {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $repair_hold_margin {*}[eco_hold_options]
  set_dont_use $hold_cells
}
release_objects $held
report_lines 14_repair [list [format "%-30s %.1f" held_hold_fast_ps [worst_path_slack min fast]]]

legalize_changed
set nets [touched_nets]
foreach name $nets {
  set net [[block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/14_repair_congestion.rpt

# ============================================================================
# Checks
# ============================================================================
check_placement -report_file_name $report_dir/14_repair_placement.rpt

set lines [change_lines repair_]
lappend lines [format "%-30s %d" rerouted_nets [llength $nets]]
report_lines 14_repair $lines
save_stage 14_repair

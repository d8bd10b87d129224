# ----------------------------------------------------------------------------
# 13_swap.tcl
# ECO 4 threshold swaps on the routed block
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. eco2 eco2.tcl]
source [file join [file dirname [info script]] .. eco3 settings.tcl]
source [file join [file dirname [info script]] .. .. tools grade_hooks.tcl]

set ::clock_tree_built 1
open_stage 12_route $corners
file delete $report_dir/13_swap.txt

# The kit's R, L and SL cells of one function share a footprint, so a swap
# moves no cell and changes no wire, and the routed wires' parasitics hold
# for the swapped block but for pin loads. Extraction drops the router's
# patches from the database, so this stage writes its swaps as a script,
# and the repair stage applies them to the routed database.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/13_swap.spef
read_constraints
foreach corner $corners {
  read_spef -corner $corner $build_dir/13_swap.spef
}

# Setup slack kept in hand, and the clock-pin slew at SS above which a
# clock net's registers keep their masters (the limit is 60 ps)
set swap_setup_margin 8
set clock_slew_guard  55

eco_swap_settings
read_start_state
lassign [clock_tree] tree_cells tree_nets
report_lines 13_swap [timing_lines routed]

# ============================================================================
# Held cells
# ============================================================================
# The clock tree's cells and nets, the SRAMs, the hold buffers, and the
# registers on clock nets near the slew limit, since a faster flop has a
# larger clock pin. The swap can give a hold buffer a plain buffer of
# another threshold (HB4xp67 R to BUFx4 L), which undoes its hold repair.
set guarded [clock_nets_over $tree_nets slow $clock_slew_guard]
set guarded_registers {}
foreach row $guarded {
  set net [[block] findNet [lindex $row 0]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential]} {
      lappend guarded_registers $inst
    }
  }
}
set held_cells [dict values $tree_cells]
foreach inst [[block] getInsts] {
  if {[is_macro $inst] || [string match HB* [[$inst getMaster] getName]]} {
    lappend held_cells $inst
  }
}
set held [hold_objects [concat $held_cells $guarded_registers [dict values $tree_nets]]]
report_lines 13_swap [list [format "%-30s %d" registers_held_for_slew [llength $guarded_registers]]]

# ============================================================================
# Swaps
# ============================================================================
# LVT first, then SLVT on the paths that LVT did not close, since each step
# down in threshold raises leakage.
set slvt_cells *_ASAP7_75t_SL
set_dont_use $slvt_cells
repair_timing -setup -setup_margin $swap_setup_margin {*}[eco_swap_options]
report_lines 13_swap [timing_lines lvt]
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $swap_setup_margin {*}[eco_swap_options]
report_lines 13_swap [timing_lines slvt]
release_objects $held
report_worst_paths 13_swap

# ============================================================================
# Swap script
# ============================================================================
set swaps {}
foreach inst [[block] getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $start_masters $name] || [dict get $start_masters $name] eq $master} {
    continue
  }
  if {[cell_function $master] ne [cell_function [dict get $start_masters $name]]} {
    error "$name changed from [dict get $start_masters $name] to $master, not in threshold alone"
  }
  lappend swaps [list $name $master]
}
if {[llength [[block] getInsts]] != [dict size $start_masters]} {
  error "the swaps added or removed cells"
}

set file [open $build_dir/13_swap_masters.tcl w]
puts $file "# Threshold swaps of 13_swap.tcl, written by that stage"
foreach swap [lsort -index 0 $swaps] {
  puts $file [list swap_master {*}$swap]
}
close $file
report_lines 13_swap [list [format "%-30s %d" threshold_swaps [llength $swaps]]]

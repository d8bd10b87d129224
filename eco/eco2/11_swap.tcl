# ----------------------------------------------------------------------------
# 11_swap.tcl
# ECO 2 threshold swaps on release 1.1's routed block
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] eco2.tcl]

set ::clock_tree_built 1
set_thread_count $thread_count
read_timing_libraries $corners
read_db $::env(ECO_START_DB)
read_constraints

# The kit's R, L and SL cells of one function share a footprint, so a swap
# moves no cell and changes no wire. Release 1.1's extracted parasitics
# stay valid but for pin loads, which come from the libraries.
read_spef $::env(ECO_START_SPEF)
source $::env(ECO_HOOKS)

# Setup slack kept in hand on the router's parasitics, and the clock-pin
# slew at SS above which a clock net's registers keep their masters (the
# limit is 60 ps)
set swap_setup_margin 8
set clock_slew_guard  55

eco_repair_settings
read_start_state
lassign [clock_tree] tree_cells tree_nets

file delete $report_dir/11_swap.txt
report_lines 11_swap [timing_lines start]
report_checks -path_delay max -scenes slow -group_path_count $path_report_count \
  -fields {fanout capacitance slew input_pin net} -digits 1 > $report_dir/11_swap_before_setup.rpt

# ============================================================================
# Held cells
# ============================================================================
# The clock tree's cells and nets, the SRAMs, and the registers on clock
# nets near the slew limit, since a faster flop has a larger clock pin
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
  if {[is_macro $inst]} {
    lappend held_cells $inst
  }
}
set held [hold_objects [concat $held_cells $guarded_registers [dict values $tree_nets]]]
report_lines 11_swap [list \
  [format "%-30s %d" clock_nets_over_guard [llength $guarded]] \
  [format "%-30s %d" registers_held_for_slew [llength $guarded_registers]]]
foreach row $guarded {
  puts [format "clock net over the guard: %-40s %.1f ps" {*}$row]
}

# ============================================================================
# Swaps
# ============================================================================
# LVT first, then SLVT on the paths that LVT did not close, since each step
# down in threshold raises leakage.
set slvt_cells *_ASAP7_75t_SL
set_dont_use $slvt_cells
repair_timing -setup -setup_margin $swap_setup_margin {*}[eco_swap_options]
report_lines 11_swap [timing_lines lvt]
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $swap_setup_margin {*}[eco_swap_options]
report_lines 11_swap [timing_lines slvt]

release_objects $held

# ============================================================================
# Checks
# ============================================================================
report_lines 11_swap [change_lines ""]
report_worst_paths 11_swap
save_stage 11_swap

set changes [change_counts]
if {[dict get $changes resized_cells] > 0 || [dict get $changes moved_cells] > 0
    || [dict get $changes added_cells] > 0} {
  error "threshold swaps changed more than thresholds: $changes"
}

# ----------------------------------------------------------------------------
# 13_final.tcl
# ECO 3 final database, parasitics and slew stop
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. eco2 eco2.tcl]
source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
set_thread_count $thread_count
read_timing_libraries $corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/12_ties.def
read_constraints
file delete $report_dir/13_final.txt

# Written ahead of extraction, as in ECO 2
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_constraints
read_spef $build_dir/final.spef

# ============================================================================
# Timing and clock-pin slew
# ============================================================================
# ECO 2's report lines, with the tree's nets for the slew
lassign [clock_tree] tree_cells tree_nets
report_worst_paths 13_final
report_lines 13_final [timing_lines final]

# Release 1.0's name, which the views and own checks read
save_stage 10_final

# The tie wires may not push a clock pin over the limit by coupling.
lassign [worst_clock_slew $tree_nets slow] slew net
if {$slew > $clock_slew_limit} {
  error "clock-pin slew $slew ps on $net exceeds $clock_slew_limit ps"
}

# ----------------------------------------------------------------------------
# 20_final.tcl
# ECO 4 final database, parasitics and slew stop
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. eco2 eco2.tcl]
source [file join [file dirname [info script]] .. eco3 settings.tcl]

set ::clock_tree_built 1
open_stage 19_route $corners
file delete $report_dir/20_final.txt

# Written ahead of extraction, which drops the router's patches
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_constraints

# Each corner is annotated with the parasitics on its own, so that neither
# takes the other's.
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}

# ============================================================================
# Timing, limits and clock-pin slew
# ============================================================================
lassign [clock_tree] tree_cells tree_nets
report_worst_paths 20_final
report_lines 20_final [timing_lines final]

# Limits with scan_en free, since the timer gives no slew on its tree while
# the constraints hold it at 0
unset_case_analysis [get_ports $case_ports]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/20_final_limits.rpt
set_case_analysis 0 [get_ports $case_ports]
set file [open $report_dir/20_final_limits.rpt]
set limit_count [regexp -all {VIOLATED} [read $file]]
close $file
report_lines 20_final [list [format "%-30s %d" limit_violations $limit_count]]

# Release 1.0's name, which the views and own checks read
save_stage 10_final

# A clock pin over the limit is reported here. The clock-slew own check,
# which make signoff runs, judges every pin at each corner and mode.
lassign [worst_clock_slew $tree_nets slow] slew net
report_lines 20_final [list [format "%-30s %d" clock_slew_over_limit [expr {$slew > $clock_slew_limit}]]]

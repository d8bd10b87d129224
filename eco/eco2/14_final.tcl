# ----------------------------------------------------------------------------
# 14_final.tcl
# ECO 2 final database, DEF, netlist and parasitics
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] eco2.tcl]

set ::clock_tree_built 1
open_stage 13_route $corners
file delete $report_dir/14_final.txt

# Written ahead of extraction, which drops the router's patches
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# One set of extraction rules serves both corners.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_spef  $build_dir/final.spef

# Port budgets follow the tree on extracted wires.
read_constraints
read_spef $build_dir/final.spef

# Limits with scan_en free, since the timer gives no slew on its tree while
# the constraints hold it at 0
unset_case_analysis [get_ports $case_ports]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/14_final_limits.rpt
set_case_analysis 0 [get_ports $case_ports]
set file [open $report_dir/14_final_limits.rpt]
set limit_count [regexp -all {VIOLATED} [read $file]]
close $file

lassign [clock_tree] tree_cells tree_nets
lassign [worst_clock_slew $tree_nets slow] slew net
report_lines 14_final [list \
  [format "%-30s %.1f" setup_slow_ps [worst_path_slack max slow]] \
  [format "%-30s %.1f" hold_fast_ps  [worst_path_slack min fast]] \
  [format "%-30s %.1f" clock_slew_slow_ps $slew] \
  [format "%-30s %s"   clock_slew_net $net] \
  [format "%-30s %d"   limit_violations $limit_count]]

# Release 1.0's name, which the views and own checks read
save_stage 10_final

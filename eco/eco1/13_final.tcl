# ----------------------------------------------------------------------------
# 13_final.tcl
# ECO 1 final database, DEF, netlist and parasitics
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow common.tcl]

set ::clock_tree_built 1
open_stage 12_route $corners

# ============================================================================
# Final views
# ============================================================================
# Written ahead of extraction, which drops the router's patches.
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ============================================================================
# Extracted timing
# ============================================================================
# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_spef  $build_dir/final.spef

# Port budgets follow the tree on extracted wires.
read_constraints
read_spef $build_dir/final.spef

report_checks -path_delay max -group_path_count $path_report_count \
  -fields {fanout capacitance slew input_pin net} -digits 1 > $report_dir/13_final_setup.rpt
report_checks -path_delay min -group_path_count $path_report_count \
  -fields {fanout capacitance slew input_pin net} -digits 1 > $report_dir/13_final_hold.rpt

# Limits with scan_en free, since the timer gives no slew on its tree while
# the constraints hold it at 0
unset_case_analysis [get_ports $case_ports]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/13_final_limits.rpt
set_case_analysis 0 [get_ports $case_ports]

set file [open $report_dir/13_final_limits.rpt]
set limit_count [regexp -all {VIOLATED} [read $file]]
close $file

stage_report 13_final
corner_report 13_final
set file [open $report_dir/13_final.txt a]
puts $file [format "%-30s %d" limit_violations $limit_count]
close $file
puts [format "%-30s %d" limit_violations $limit_count]
save_stage 10_final

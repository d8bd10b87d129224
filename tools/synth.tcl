# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis of the bridge into scan-ready cells
# ----------------------------------------------------------------------------
set out_dir     $env(SYNTH_OUT_DIR)
set report_dir  $env(SYNTH_REPORT_DIR)

set_thread_count $env(SYNTH_THREADS)

# Libraries
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $env(SYNTH_WIRE_RC)

set_dont_use $env(SYNTH_DONT_USE)

# Sources
read_rtl -top $env(SYNTH_TOP) {*}$env(SYNTH_RTL)
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constraints
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Instantiated clock gates stay as written, also one whose enable is held
# high, which synthesis would otherwise remove.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates] == 0} {
  error "no instantiated clock gate found"
}
set_dont_touch $clock_gates

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort $env(SYNTH_EFFORT) -stages $env(SYNTH_STAGES_DIR)

# Reports
report_results                > $report_dir/synth_results.txt
report_estimate -path_count 4 > $report_dir/synth_estimate.txt
report_cell_usage -flat       > $report_dir/synth_cells.txt
report_checks -path_count 20  > $report_dir/synth_checks.txt
write_register_record -flat     $report_dir/synth_registers.tsv

# Cell count and SLVT share, macros left out
set cell_count 0
set slvt_count 0
set cell_area  0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[string match *_SL $master]} {
    incr slvt_count
  }
}
set summary [open $report_dir/synth_summary.txt w]
puts $summary [format "%-22s %d"     cells $cell_count]
puts $summary [format "%-22s %.1f"   cell_area_um2 $cell_area]
puts $summary [format "%-22s %.1f"   slvt_percent [expr {100.0 * $slvt_count / max($cell_count, 1)}]]
close $summary

write_netlist -flat $out_dir/1_synth.v

# ----------------------------------------------------------------------------
# constraints.tcl
# Constraints of one mode as they stand after the tree
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. common.tcl]

set_thread_count $::env(VIEWS_THREADS)
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
read_timing_libraries $corners
read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)

# Port budgets count from each clock's mean arrival on the extracted tree,
# which the source SDC measures when it is read here.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SOURCE_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(VIEWS_RAW_SDC)

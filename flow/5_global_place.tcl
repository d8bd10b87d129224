# ----------------------------------------------------------------------------
# 5_global_place.tcl
# Timing-driven global placement
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

open_stage 4_pdn

# ============================================================================
# Checks
# ============================================================================
# Every endpoint must be timed. check_setup also lists endpoints that only a
# set_max_delay times (the reset synchronizers' first stages), so each one
# counts only if no path reaches it.
set check_file $report_dir/5_global_place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $check_file
set listed {}
set in_list 0
set file [open $check_file]
foreach line [split [read $file] \n] {
  if {[string match "*unconstrained endpoints*" $line]} {
    set in_list 1
  } elseif {$in_list && [string match "  *" $line]} {
    lappend listed [string trim $line]
  } else {
    set in_list 0
  }
}
close $file
set untimed {}
foreach name $listed {
  set endpoint [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
  if {[catch {find_timing_paths -path_delay max -to $endpoint} paths] || [llength $paths] == 0} {
    lappend untimed $name
  }
}
if {[llength $untimed] > 0} {
  error "unconstrained endpoints: [llength $untimed], such as [lrange $untimed 0 4]"
}

# ============================================================================
# Placement
# ============================================================================
global_placement -timing_driven -density $place_density -random_seed $place_seed \
  {*}$place_options

estimate_parasitics -placement
stage_report 5_global_place
save_stage 5_global_place 0 1

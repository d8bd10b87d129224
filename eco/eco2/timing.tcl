# ----------------------------------------------------------------------------
# timing.tcl
# Grade timing by pair of clocks
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow common.tcl]

# Layout and report name from the make file
set ::clock_tree_built 1
set name $::env(TIMING_NAME)
set_thread_count $thread_count
read_timing_libraries $corners
read_db $::env(TIMING_DB)
read_constraints
read_spef $::env(TIMING_SPEF)

# ============================================================================
# Groups of paths
# ============================================================================
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]

set macro_cells {}
foreach inst [[block] getInsts] {
  if {[is_macro $inst]} {
    lappend macro_cells [$inst getName]
  }
}
set macro_inputs  [get_pins -of_objects [get_cells $macro_cells] -filter "direction == input"]
set register_ends [all_registers -data_pins]

# Each group is a label and the options of find_timing_paths that select
# it. Clock pairs take register-to-register paths only; ports and SRAM pins
# have groups of their own.
set groups {}
foreach launch $clocks {
  foreach capture $clocks {
    lappend groups "$launch>$capture" \
      [list -from [all_registers -clock [get_clocks $launch] -clock_pins] \
            -to [all_registers -clock [get_clocks $capture] -data_pins]]
  }
}
lappend groups "inputs>registers"  [list -from [all_inputs] -to $register_ends]
lappend groups "registers>outputs" [list -to [all_outputs]]
lappend groups "inputs>outputs"    [list -from [all_inputs] -to [all_outputs]]
lappend groups "any>sram"          [list -to $macro_inputs]
lappend groups "sram>registers"    [list -from [get_cells $macro_cells] -to $register_ends]
lappend groups "sram>outputs"      [list -from [get_cells $macro_cells] -to [all_outputs]]

# Worst slack, failing endpoints and their total slack of one group. The
# timer may give an endpoint a path for each edge, so each endpoint pin
# counts once, with its worst slack.
proc group_figures {options corner delay} {
  set paths [find_timing_paths {*}$options -path_delay $delay -scenes $corner \
               -group_path_count 1000000 -endpoint_path_count 1]
  set ends [dict create]
  foreach path $paths {
    set pin   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
      dict set ends $pin $slack
    }
  }
  set worst   none
  set failing 0
  set total   0.0
  dict for {pin slack} $ends {
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
  if {$worst ne "none"} {
    set worst [format %.1f $worst]
  }
  return [list $worst $failing [format %.1f $total] [dict size $ends]]
}

# ============================================================================
# Report
# ============================================================================
set lines {}
lappend lines [format "%-10s %-6s %-22s %10s %8s %12s %8s" \
                 check corner group worst_ps failing total_ps ends]
foreach {check corner delay} {setup slow max hold fast min} {
  foreach {label options} $groups {
    lassign [group_figures $options $corner $delay] worst failing total count
    lappend lines [format "%-10s %-6s %-22s %10s %8d %12s %8d" \
                     $check $corner $label $worst $failing $total $count]
    if {$count > 0} {
      set file_name [string map {> _to_} $label]
      report_checks {*}$options -path_delay $delay -scenes $corner -group_path_count 5 \
        -fields {fanout capacitance slew input_pin net} -digits 1 \
        > $report_dir/${name}_${check}_${file_name}.rpt
    }
  }
}

set file [open $report_dir/$name.txt w]
foreach line $lines {
  puts $line
  puts $file $line
}
close $file

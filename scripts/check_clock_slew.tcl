# ----------------------------------------------------------------------------
# check_clock_slew.tcl
# Clock tree pin slews against the SDC limit
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] open_layout.tcl]

set corners {SS TT FF}
if {[catch {
  set modes [dict create func [environment CHECK_SDC_FUNC] shift [environment CHECK_SDC_SHIFT]]
  dict for {mode sdc} $modes {
    if {![file exists $sdc]} {
      error "$sdc: no such file"
    }
  }
} message]} {
  puts "error: $message"
  verdict "clock slew" FAIL "the constraints cannot be read" 2
}

# ============================================================================
# One mode
# ============================================================================
# A session given CHECK_SLEW_MODE times that mode alone, because OpenROAD
# drops the constraints of the first mode when a session holds two.

# Pins of a clock's tree, from its port to the register and macro clock
# pins: the inputs and outputs of every buffer, inverter, gate and mux.
proc tree_pins {clock} {
  set pins {}
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set pending [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend pins $pin
      if {[get_property $pin is_register_clock]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend pins $output
        set next [get_nets -quiet -of_objects $output]
        if {$next ne "" && ![dict exists $seen [get_full_name $next]]} {
          dict set seen [get_full_name $next] 1
          lappend pending $next
        }
      }
    }
  }
  return $pins
}

proc worst_slew {pin scene} {
  with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
  set values [regexp -all -inline {[\^v] ([0-9.]+):([0-9.]+)} $text]
  if {[llength $values] == 0} {
    error "no slew at [get_full_name $pin] in $scene"
  }
  return [tcl::mathfunc::max {*}[lmap {match early late} $values {expr {max($early, $late)}}]]
}

# Each clock-path limit is recorded by clock as the SDC sets it.
proc record_limits {} {
  set ::limits [dict create]
  rename ::set_max_transition ::sdc_set_max_transition
  proc ::set_max_transition {args} {
    set words [lsearch -all -inline -not -regexp $args {^-}]
    if {[lsearch -exact $args -clock_path] >= 0 && [llength $words] >= 2} {
      set value [lindex $words 0]
      foreach object [lindex $words 1] {
        if {[catch {get_name $object} names]} {
          set names [lmap clock [get_clocks $object] {get_name $clock}]
        }
        foreach name $names {
          if {![dict exists $::limits $name] || $value < [dict get $::limits $name]} {
            dict set ::limits $name $value
          }
        }
      }
    }
    uplevel 1 [list ::sdc_set_max_transition {*}$args]
  }
}

proc check_mode {mode sdc corners} {
  record_limits
  if {[catch {open_layout [list [list $mode $sdc]] $corners} message]} {
    puts "error: $message"
    exit 2
  }
  if {[dict size $::limits] == 0} {
    puts "error: $sdc sets no clock-path limit on a clock"
    exit 2
  }

  if {[catch {measure_mode $mode $corners} over_limit]} {
    puts "error: $over_limit"
    exit 2
  }
  exit [expr {$over_limit > 0}]
}

proc measure_mode {mode corners} {
  set over_limit 0
  dict for {clock limit} $::limits {
    set pins [tree_pins $clock]
    puts "FIGURE clock_tree_pins_${mode}_${clock} [llength $pins]"
    puts [format "FIGURE clock_slew_limit_%s_%s_ps %.1f" $mode $clock $limit]
    foreach corner $corners {
      set worst 0.0
      set worst_pin ""
      set over 0
      foreach pin $pins {
        set slew [worst_slew $pin ${mode}_$corner]
        if {$slew > $limit} {
          incr over
        }
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
      puts [format "FIGURE clock_slew_max_%s_%s_%s_ps %.1f" $mode $clock $corner $worst]
      if {$over > 0} {
        puts [format "over the limit: %d pins of %s over %.1f ps in %s at %s, the worst %.1f ps at %s" \
                $over $clock $limit $mode $corner $worst $worst_pin]
        incr over_limit
      }
    }
  }
  return $over_limit
}

if {[info exists ::env(CHECK_SLEW_MODE)]} {
  set mode $::env(CHECK_SLEW_MODE)
  check_mode $mode [dict get $modes $mode] $corners
}

# ============================================================================
# Limit
# ============================================================================
# The check applies only where the constraints set a clock-path slew limit.
# Every SDC and the files beside it, which the SDCs source, are searched.
set folders [lsort -unique [lmap sdc [dict values $modes] {file dirname $sdc}]]
set limit_lines {}
foreach folder $folders {
  foreach path [lsort [glob -nocomplain $folder/*.sdc $folder/*.tcl]] {
    set file [open $path]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
        lappend limit_lines "$path: [string trim $line]"
      }
    }
    close $file
  }
}
if {[llength $limit_lines] == 0} {
  puts "FIGURE clock_slew_limit_ps none"
  verdict "clock slew" N/A "the check does not apply because no set_max_transition -clock_path limit is set"
}
foreach line $limit_lines {
  puts "limit: $line"
}

# ============================================================================
# Modes
# ============================================================================
set missed 0
set broken 0
dict for {mode sdc} $modes {
  set ::env(CHECK_SLEW_MODE) $mode
  set status [catch {exec [info nameofexecutable] -no_init -exit [info script] 2>@1} output options]
  if {$status != 0} {
    lassign [dict get $options -errorcode] kind process code
    set status [expr {$kind eq "CHILDSTATUS" ? $code : 2}]
  }
  foreach line [split $output "\n"] {
    if {[regexp {^(FIGURE|over the limit|error)} $line]} {
      puts $line
    }
  }
  if {$status == 1} {
    incr missed
  } elseif {$status != 0} {
    incr broken
  }
}

if {$broken > 0} {
  verdict "clock slew" FAIL "$broken of [dict size $modes] modes cannot be timed" 2
}
if {$missed > 0} {
  verdict "clock slew" FAIL "clock tree pins over the limit in $missed of [dict size $modes] modes" 1
}
verdict "clock slew" PASS "every clock tree pin within its limit in both modes at all corners"

# ----------------------------------------------------------------------------
# open_layout.tcl
# Final layout with corners, modes and parasitics
# ----------------------------------------------------------------------------
# Sourced by the clock checks, which run in OpenROAD. The layout, views and
# rules come in the environment from scripts/checks.mk.

proc verdict {name result text {status 0}} {
  puts "VERDICT $result $name: $text"
  exit $status
}

proc environment {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# Scenes are named MODE_CORNER. Each mode is a list {name sdc}.
proc open_layout {modes corners} {
  set_thread_count [environment CHECK_THREADS]
  foreach lef [environment CHECK_LEFS] {
    read_lef $lef
  }

  set def [environment CHECK_DEF]
  if {![file exists $def]} {
    error "$def: no such file"
  }
  foreach corner $corners {
    set ::corner_libs($corner) [environment CHECK_LIBS_$corner]
    foreach lib $::corner_libs($corner) {
      read_liberty $lib
    }
  }
  read_def $def

  foreach mode $modes {
    set_mode [lindex $mode 0]
  }
  foreach mode $modes {
    foreach corner $corners {
      define_scene [lindex $mode 0]_$corner -mode [lindex $mode 0] -liberty $::corner_libs($corner)
    }
  }
  foreach mode $modes {
    lassign $mode name sdc
    set ::sdc_mode $name
    read_sdc -mode $name $sdc
    set_mode $name
    set_propagated_clock [all_clocks]
  }

  source [environment CHECK_RC_SCRIPT]
  read_parasitics [lmap mode $modes {lindex $mode 0}] $corners
}

# Wires of a routed layout are extracted, once for all scenes. A layout
# without wires is estimated from its placement, and says so.
proc read_parasitics {modes corners} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  puts "FIGURE routed_nets $routed"
  if {$routed == 0} {
    puts "note: [environment CHECK_DEF] has no routed wire, so its parasitics are estimated from placement"
    estimate_parasitics -placement
    return
  }

  set spef [file join [environment CHECK_WORK] final.spef]
  extract_parasitics -ext_model_file [environment CHECK_RCX_RULES]
  write_spef $spef
  foreach mode $modes {
    foreach corner $corners {
      read_spef -corner ${mode}_$corner $spef
    }
  }
}

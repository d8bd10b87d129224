# ----------------------------------------------------------------------------
# 6_scan_stitch.tcl
# Scan chains stitched by location within each clock domain
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

open_stage 5_global_place

# ============================================================================
# Tracing
# ============================================================================
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none {}]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind eq "none"} {
      break
    }
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[llength [signal_inputs $gate]] == 1} {
      set net [[lindex [signal_inputs $gate] 0] getNet]
    } else {
      break
    }
  }
  error "clock of [$inst getName] cannot be traced to a port"
}

# A flop whose data comes straight from a port or from a flop of another
# clock is the first stage of a synchronizer, which may not end a chain.
proc is_first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return 1
    }
    if {$kind eq "none"} {
      return 0
    }
    set source [$driver getInst]
    if {[dict exists $::domain_of [$source getName]]} {
      return [expr {[dict get $::domain_of [$source getName]] ne $domain}]
    }
    if {[llength [signal_inputs $source]] != 1} {
      return 0
    }
    set net [[lindex [signal_inputs $source] 0] getNet]
  }
  return 0
}

# ============================================================================
# Domains
# ============================================================================
set flops {}
set domain_of [dict create]
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict set domain_of [$inst getName] [clock_domain $inst]
  }
}

set by_domain [dict create]
foreach inst $flops {
  set domain [dict get $domain_of [$inst getName]]
  if {![dict exists $chain_counts $domain]} {
    error "[$inst getName] is clocked by $domain, which has no chains"
  }
  dict lappend by_domain $domain $inst
}

# ============================================================================
# Order
# ============================================================================
# Each chain takes an equal strip of its domain's flops, from south to north.
# It runs in an even number of bands about chain_band um high, east and then
# back west, so that both its ends lie at the west edge beside its ports.
proc by_height {a b} {
  set height_a [lindex [$a getLocation] 1]
  set height_b [lindex [$b getLocation] 1]
  return [expr {$height_a < $height_b ? -1 : ($height_a > $height_b ? 1 : 0)}]
}

proc strip_order {members} {
  set low    [lindex [[lindex $members 0] getLocation] 1]
  set high   [lindex [[lindex $members end] getLocation] 1]
  set bands  [expr {max(2, 2 * round(($high - $low) / (2.0 * [dbu $::chain_band])))}]
  set height [expr {max(1.0, double($high - $low + 1) / $bands)}]
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set band [expr {min($bands - 1, int(($y - $low) / $height))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $keyed {lindex $item 2}]
}

set chains {}
dict for {domain count} $chain_counts {
  if {![dict exists $by_domain $domain]} {
    error "no flops on $domain"
  }
  set ordered [lsort -command by_height [dict get $by_domain $domain]]
  set total   [llength $ordered]
  set start   0
  set port    [dict get $chain_first_port $domain]
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    set members [strip_order [lrange $ordered $start [expr {$start + $length - 1}]]]
    incr start $length

    # Move the nearest safe flop to the end if a first stage lands there
    for {set last [expr {$length - 1}]} {$last >= 0} {incr last -1} {
      if {![is_first_stage [lindex $members $last] $domain]} {
        break
      }
    }
    if {$last < 0} {
      error "chain $port holds first stages alone"
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    lappend chains [list $port $domain $members]
    incr port
  }
}

# ============================================================================
# Stitch
# ============================================================================
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set old_outputs {}
foreach chain $chains {
  lassign $chain port domain members
  set net [[[block] findBTerm "scan_in\[$port\]"] getNet]
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [output_net $inst]
  }

  # The port joins the last flop's output net, and buffer_ports isolates it
  # in the next stage.
  set bterm [[block] findBTerm "scan_out\[$port\]"]
  lappend old_outputs [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
}

# Ties and buffers that drove the scan outputs and scan inputs now drive
# nothing, and go.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set candidates [concat $old_outputs [list [[block] findNet scan_tie_low]]]
while {[llength $candidates] > 0} {
  set next {}
  foreach net $candidates {
    if {[has_loads $net]} {
      continue
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "pin"} {
      set gate [$driver getInst]
      foreach iterm [signal_inputs $gate] {
        if {[$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
      odb::dbInst_destroy $gate
    }
    odb::dbNet_destroy $net
  }
  set candidates [lsort -unique $next]
}

# ============================================================================
# Scan pins
# ============================================================================
# Each chain's two pins move along the west edge to the height of its end
# flops, on the nearest M4 track that keeps clear of the other pins there.
set west_pins {}
foreach bterm [[block] getBTerms] {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box xMin] == [[[block] getDieArea] xMin] && ![regexp {^scan_(in|out)} [$bterm getName]]} {
      lappend west_pins [$box yCenter]
    }
  }
}

proc free_track {target taken} {
  set layer  [[[ord::get_db] getTech] findLayer $::scan_pin_layer]
  set tracks [lsort -integer [[[block] findTrackGrid $layer] getGridY]]
  set pitch  [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set nearest [expr {round(double($target - [lindex $tracks 0]) / $pitch)}]
  for {set step 0} {$step < [llength $tracks]} {incr step} {
    foreach index [list [expr {$nearest + $step}] [expr {$nearest - $step}]] {
      set track [lindex $tracks $index]
      if {$index < 0 || $track eq ""} {
        continue
      }
      set clear 1
      foreach other $taken {
        if {abs($track - $other) < 2 * $pitch} {
          set clear 0
        }
      }
      if {$clear} {
        return $track
      }
    }
  }
  error "no free $::scan_pin_layer track on the west edge"
}

set width [[[[ord::get_db] getTech] findLayer $scan_pin_layer] getWidth]
foreach chain $chains {
  lassign $chain port domain members
  foreach {name inst} [list "scan_in\[$port\]" [lindex $members 0] "scan_out\[$port\]" [lindex $members end]] {
    set track [free_track [lindex [$inst getLocation] 1] $west_pins]
    lappend west_pins $track
    place_pin -pin_name $name -layer $scan_pin_layer -pin_size [list $pin_depth [microns $width]] \
      -location [list [expr {$pin_depth / 2.0}] [microns $track]]
  }
}

# ============================================================================
# Checks
# ============================================================================
# Each chain is walked from its input port: every scan flop must be met
# exactly once, in one domain, with lengths balanced in each domain.
proc next_flop {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

set seen [dict create]
set lengths [dict create]
set report [open $report_dir/6_scan_chains.txt w]
foreach chain $chains {
  lassign $chain port domain members
  set net [[[block] findBTerm "scan_in\[$port\]"] getNet]
  set walked {}
  while {1} {
    set next [next_flop $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "chain $port forks after [llength $walked] flops"
    }
    set inst [lindex $next 0]
    if {[dict exists $seen [$inst getName]]} {
      error "[$inst getName] is on two chains"
    }
    if {[dict get $domain_of [$inst getName]] ne $domain} {
      error "chain $port crosses from $domain into [dict get $domain_of [$inst getName]]"
    }
    dict set seen [$inst getName] $port
    lappend walked $inst
    set net [[$inst findITerm QN] getNet]
  }
  set out [[block] findBTerm "scan_out\[$port\]"]
  if {[$out getNet] ne $net} {
    error "chain $port does not end on scan_out\[$port\]"
  }
  if {[is_first_stage [lindex $walked end] $domain]} {
    error "chain $port ends on the first stage [[lindex $walked end] getName]"
  }
  dict lappend lengths $domain [llength $walked]
  set index 0
  foreach inst $walked {
    puts $report [format "%2d %-8s %5d %s" $port $domain $index [$inst getName]]
    incr index
  }
}
close $report

if {[dict size $seen] != [llength $flops]} {
  error "[expr {[llength $flops] - [dict size $seen]}] scan flops are on no chain"
}
dict for {domain counts} $lengths {
  set shortest [tcl::mathfunc::min {*}$counts]
  set longest  [tcl::mathfunc::max {*}$counts]
  puts [format "Chains on %-8s %2d, %d to %d flops" $domain [llength $counts] $shortest $longest]
  if {$longest - $shortest > 1} {
    error "chains on $domain are not balanced"
  }
}

estimate_parasitics -placement
stage_report 6_scan_stitch
save_stage 6_scan_stitch

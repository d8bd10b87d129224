# ----------------------------------------------------------------------------
# report_clock_slew.tcl
# The clock tree pins of clk_core with the highest slew, and their nets
# ----------------------------------------------------------------------------
# A report, not a check: it says where the clock-slew check's worst figure
# comes from. It times the functional mode at SS alone, and takes the tree
# walk and the slew reading from the check itself, so it reads the same pins.
source [file join [file dirname [info script]] open_layout.tcl]

set check_file [file join [file dirname [info script]] check_clock_slew.tcl]
set file [open $check_file]
set text [read $file]
close $file
foreach name {tree_pins worst_slew} {
  if {![regexp "\nproc $name \{.*?\n\}\n" $text body]} {
    puts "error: $check_file has no proc $name"
    exit 2
  }
  eval $body
}

set clock clk_core
set scene func_SS
set count 10
if {[catch {
  open_layout [list [list func [environment CHECK_SDC_FUNC]]] {SS}
  set rows {}
  foreach pin [tree_pins $clock] {
    lappend rows [list [worst_slew $pin $scene] $pin]
  }
} message]} {
  puts "error: $message"
  exit 2
}

# Wire capacitance as report_net gives it, after extraction
proc wire_capacitance {net} {
  with_output_to_variable text [list report_net -digits 3 -scene $::scene [get_full_name $net]]
  if {![regexp {Wire capacitance: ([0-9.]+)} $text match value]} {
    error "no wire capacitance for [get_full_name $net]"
  }
  return $value
}

puts [format "%d pins of %s's tree; the %d with the highest slew in %s:" \
        [llength $rows] $clock $count $scene]
puts [format "%-9s %-36s %-24s %-28s %s" "slew(ps)" pin cell net "wire(fF)"]
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$count - 1}]] {
  lassign $row slew pin
  set net [get_nets -of_objects $pin]
  puts [format "%-9.1f %-36s %-24s %-28s %.2f" $slew [get_full_name $pin] \
          [get_property [get_cells -of_objects $pin] ref_name] [get_full_name $net] \
          [wire_capacitance $net]]
}

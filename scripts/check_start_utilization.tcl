# ----------------------------------------------------------------------------
# check_start_utilization.tcl
# Cell and macro area over the L before placement
# ----------------------------------------------------------------------------
# Reads the database that global placement starts from (CHECK_START_DB).
# Taps are left out, as the outline was sized without them.

# Target of the specification, and the band that whole outline steps allow
set target_pct 53.0
set band_pct   0.5

proc verdict {result text {status 0}} {
  puts "VERDICT $result start utilization: $text"
  exit $status
}

if {![info exists ::env(CHECK_START_DB)] || ![file exists $::env(CHECK_START_DB)]} {
  puts "error: no database before placement (CHECK_START_DB)"
  verdict FAIL "the database cannot be read" 2
}
if {[catch {read_db $::env(CHECK_START_DB)} message]} {
  puts "error: $message"
  verdict FAIL "the database cannot be read" 2
}

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# ============================================================================
# Areas
# ============================================================================
set cell_area  0.0
set macro_area 0.0
set cells      0
set placed     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set area   [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match CORE_WELLTAP $type] && ![string match CORE_SPACER $type] \
              && ![string match ENDCAP* $type]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}

# ============================================================================
# Outline
# ============================================================================
# The die is the bounding square of side S, and the L is the square less
# its northeast quarter, the notch.
set die    [$block getDieArea]
set side   [expr {max([$die dx], [$die dy]) / $units}]
set count  [llength [lsort -unique [[$block getDieAreaPolygon] getPoints]]]
set l_area [expr {0.75 * [$die dx] * [$die dy] / $units / $units}]

puts [format "FIGURE start_cells %d" $cells]
puts [format "FIGURE start_placed_cells %d" $placed]
puts [format "FIGURE start_cell_area_um2 %.1f" $cell_area]
puts [format "FIGURE start_macro_area_um2 %.1f" $macro_area]
puts [format "FIGURE l_area_um2 %.1f" $l_area]
puts [format "FIGURE outline_side_um %.2f" $side]

if {$count != 4 || [$die dx] != [$die dy]} {
  verdict FAIL [format "the die is not the %.2f um square around the L" $side] 1
}
if {$placed > 0} {
  verdict FAIL "$placed of $cells cells are placed, so this is not the start of placement" 1
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
puts [format "FIGURE start_utilization_pct %.2f" $utilization]

set summary [format "%.2f%% (%.1f um2 of cells and %.1f um2 of macros over %.1f um2)" \
               $utilization $cell_area $macro_area $l_area]
set band [format "%.0f%% +- %.1f" $target_pct $band_pct]
if {abs($utilization - $target_pct) > $band_pct} {
  verdict FAIL "$summary, outside $band" 1
}
verdict PASS "$summary, within $band"

# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture of the die for the cluster marks
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Exactly the die, so that mark_clusters.py can place the marks; cells and
# macros only, as the wires hide the clusters
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width $::env(PICTURE_WIDTH) \
  -area [list [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
              [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  $::env(PICTURE_PNG)

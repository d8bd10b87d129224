# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture with the spare clusters marked
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal wires are left out, since they hide the clusters; the spares are
# drawn in the first highlight colour.
select -type Inst -name spare_* -highlight 0
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  $::env(PICTURE_PNG)

# ----------------------------------------------------------------------------
# 4_pdn.tcl
# Rails, straps and M7 supply pins of the bridge
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

open_stage 3_scan_swap

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# M7 straps are the block's supply pins, fed by the parent grid.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
  -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 break the cut spacing of the
# kit's rule deck, so the cuts are spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ============================================================================
# Macro grids
# ============================================================================
# Supply pins of both macros are M4 rows across their width, joined by M5
# straps over each macro and M6 above them. M6 runs at half the core pitch,
# since the payload SRAM is only 6 um tall and a single strap pair with one
# via to M7 left it 4% below the supply.
set macro_masters {}
foreach inst [[block] getInsts] {
  if {[is_macro $inst]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] \
  -halo $macro_grid_halo -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch $macro_m5_pitch \
  -offset $macro_m5_offset
add_pdn_stripe -grid macros -layer M6 -width $m6_width -spacing $m6_spacing -pitch $macro_m6_pitch \
  -offset $m6_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# ============================================================================
# Checks
# ============================================================================
# Every supply pin must sit on its net, and each net must form one grid.
set open_pins {}
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins] > 0} {
  error "unconnected supply pins: [llength $open_pins], such as [lrange $open_pins 0 4]"
}
check_power_grid -net VDD -error_file $report_dir/4_pdn_vdd.rpt
check_power_grid -net VSS -error_file $report_dir/4_pdn_vss.rpt

stage_report 4_pdn
save_stage 4_pdn

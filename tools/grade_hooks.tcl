# ----------------------------------------------------------------------------
# grade_hooks.tcl
# Layout tool options of ECO 2
# ----------------------------------------------------------------------------

# ============================================================================
# Repair on the routed release 1.1
# ============================================================================
# Threshold swaps alone: no cell changes size or place, and no wire changes.
proc eco_swap_options {} {
  return {-sequence vt_swap -skip_last_gasp}
}

# Cell area is no limit of the grade and the core has room, so repair may
# pay up to 30% of area for 1% of the period, and it closes the ends within
# reach even where others stay missed.
proc eco_repair_settings {} {
  set_opt_config -area_per_period 30 -close_reachable 1
}

# Sizing of start cells and swaps of like pins; moves no cell, since the
# ECO script legalizes the resized cells alone.
proc eco_size_options {} {
  return {-sequence size,swap -skip_last_gasp}
}

# Buffers on late nets, placed by repair beside their loads and legalized
# by the ECO script.
proc eco_buffer_options {} {
  return {-sequence buffer,size -skip_last_gasp}
}

# Hold repair mends the ends under the margin and pads no other end.
proc eco_hold_options {} {
  return {-hold_missed_only -skip_cell_moves -skip_placing_again}
}

# Threshold swaps on ECO 4's routed block cost no area, so they may pay up
# to 100% of area for 1% of the period. At 30% the SLVT step took back each
# of its swaps.
proc eco_swap_settings {} {
  set_opt_config -area_per_period 100 -close_reachable 1
}

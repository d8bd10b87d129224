# ----------------------------------------------------------------------------
# eco_hooks.tcl
# Layout tool options of the ECO scripts
# ----------------------------------------------------------------------------

# ============================================================================
# Repair on a routed block
# ============================================================================
# The ECO script holds every cell and net outside the edits, so repair may
# use all its moves on the rest, but moves no cell and leaves the clock tree
# alone.
proc eco_setup_repair_options {} {
  return {-skip_cell_moves -skip_placing_again -skip_last_gasp}
}

# Hold repair mends the ends under the margin and pads no other end.
proc eco_hold_repair_options {} {
  return {-hold_missed_only -skip_cell_moves -skip_placing_again}
}

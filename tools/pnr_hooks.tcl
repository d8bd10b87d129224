# ----------------------------------------------------------------------------
# pnr_hooks.tcl
# Layout tool options that the stage scripts call by name
# ----------------------------------------------------------------------------

# ============================================================================
# Clock trees
# ============================================================================
# The tree builder spends skew on data paths unless a limit is given.
proc clock_tree_options {} {
  return [list -max_skew $::clock_max_skew]
}

# Buffers that the tree builder balances as register leaves
proc set_clock_tree_leaves {instances} {
  set_cts_config -leaf_gates $instances
}

# ----------------------------------------------------------------------------
# sivash_dcb_eco1.toml
# Sign-off configuration of ECO 1 on the routed block
# ----------------------------------------------------------------------------
include = ["signoff/sivash_dcb_eco1.limits.toml", "signoff/sivash_dcb_common.toml"]
design  = "$eco/design.json"

# The patched copy and the ECO's layout lie in their own build folder.
[vars]
eco = "build/eco1"

# ==========================================================================
# Built files
# ==========================================================================
# The equivalence check compares the ECO'd netlist with the patched RTL
# synthesized with release 1.0's settings.
[files]
synth = "$eco/flow/1_synth.v"
def   = "$eco/flow/final.def"
gds   = "$eco/flow/final.gds"

# ==========================================================================
# Frozen
# ==========================================================================
# The ECO changes logic inside the tracker only, so the block keeps its
# ports, pin shapes and pin order for the parent, its outline for the
# parent's floorplan, and its clock tree, whose latencies the parent's
# tree was built against.
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 1 is a change of the tracker's response decode on the routed release 1.0, and the parent's floorplan, pins and clock tree stay as they were"

# ==========================================================================
# Goals of the ECO
# ==========================================================================
# Combined responses, snoops not deferred, and one GO held behind the
# host's own snoop inside the measuring window with its WritePull on time
[[goal]]
figure = "bench_held_go_write_lines_per_kcycle"
min    = 1000

# The same case with the held response sent as one late GO_WritePull is
# recorded, with no bound.
[[goal]]
figure = "late_combined"
value  = "bench_late_combined_write_lines_per_kcycle"

# ==========================================================================
# Hand-off views
# ==========================================================================
# The LEF is release 1.0's, since pins and outline are frozen. The timing
# models are the ECO's own.
[[rebuilt]]
committed = "views/sivash_dcb.lef"
built     = "$eco/views/sivash_dcb.lef"

[[rebuilt]]
committed = "views/eco1/sivash_dcb_SS.lib"
built     = "$eco/views/sivash_dcb_SS.lib"

[[rebuilt]]
committed = "views/eco1/sivash_dcb_TT.lib"
built     = "$eco/views/sivash_dcb_TT.lib"

[[rebuilt]]
committed = "views/eco1/sivash_dcb_FF.lib"
built     = "$eco/views/sivash_dcb_FF.lib"

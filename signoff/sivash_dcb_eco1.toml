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
# Modes
# ==========================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
# The ECO changes logic inside the tracker only. Each kept item is what
# the parent built against release 1.0.
[frozen]
start  = "build/flow/final.def"
keep   = [
  "ports",       # the parent's netlist connects every port by name
  "pins",        # the parent's wires end on the pin shapes of the LEF
  "pin_order",   # the link layer and the AXI router sit in the pin order
  "outline",     # the parent's floorplan holds the L and its notch
  "clock_tree",  # the parent's tree is balanced against the block's latencies
]
reason = "ECO 1 changes the tracker's response decode on the routed release 1.0, whose abstract, timing views and clock latencies the parent uses"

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

# ==========================================================================
# Clock crossings of releases 1.0 to 1.3
# ==========================================================================
# The start flag travels with the page in the control word.
[[crossing]]
scheme = "qualified"
from   = ["u_apb_xing.control_start"]
reason = "held with the control word while its request toggle crosses, and taken only once its synchronised copy has changed"

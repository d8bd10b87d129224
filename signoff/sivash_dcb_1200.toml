# ----------------------------------------------------------------------------
# sivash_dcb_1200.toml
# Sign-off configuration of the 1200 MHz grade
# ----------------------------------------------------------------------------
include = ["signoff/sivash_dcb_1200.limits.toml", "signoff/sivash_dcb_common.toml"]
design  = "$grade/design.json"

# The grade's design description, with its clock periods, lies in its own
# build folder, and its layout in the flow folder below it. The timing
# before repair reads release 1.1's layout with -D layout=build/eco1/flow.
[vars]
grade  = "build/eco2"
layout = "build/eco2/flow"

# ==========================================================================
# Modes
# ==========================================================================
# The functional mode runs clk_core at 1.2 GHz and clk_fab at 600 MHz; scan
# shift is release 1.1's.
[[mode]]
name = "func"
sdc  = ["constraints/func_1200.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==========================================================================
# Built files
# ==========================================================================
# The function is ECO 1's, so the equivalence check compares the grade's
# netlist with ECO 1's patched RTL synthesized with release 1.0's settings.
[files]
synth = "build/eco1/flow/1_synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ==========================================================================
# Frozen
# ==========================================================================
# The grade is a timing ECO on release 1.1. Each kept item is what the
# parent built against release 1.1, which the grade replaces in place.
[frozen]
start  = "build/eco1/flow/final.def"
keep   = [
  "ports",       # the parent's netlist connects every port by name
  "logic",       # the function is release 1.1's: only sizes, thresholds, buffers and like pins change
  "pins",        # the parent's wires end on the pin shapes of the LEF
  "pin_order",   # the link layer and the AXI router sit in the pin order
  "outline",     # the parent's floorplan holds the L and its notch
  "clock_tree",  # the parent's tree is balanced against the block's latencies
]
reason = "the 1200 MHz grade repairs timing on the routed release 1.1, whose abstract and pin order the parent uses, and takes its place without a change to the parent's floorplan or wiring"

# ==========================================================================
# Goals of release 1.1
# ==========================================================================
# The function and bench are release 1.1's, so its goals stand.
[[goal]]
figure = "bench_held_go_write_lines_per_kcycle"
min    = 1000

[[goal]]
figure = "late_combined"
value  = "bench_late_combined_write_lines_per_kcycle"

# ==========================================================================
# Hand-off views
# ==========================================================================
# The LEF is release 1.0's, since pins and outline are frozen. The timing
# models are the grade's own, with library names of their own.
[[rebuilt]]
committed = "views/sivash_dcb.lef"
built     = "$grade/views/sivash_dcb.lef"

[[rebuilt]]
committed = "views/1200/sivash_dcb_1200_SS.lib"
built     = "$grade/views/sivash_dcb_1200_SS.lib"

[[rebuilt]]
committed = "views/1200/sivash_dcb_1200_TT.lib"
built     = "$grade/views/sivash_dcb_1200_TT.lib"

[[rebuilt]]
committed = "views/1200/sivash_dcb_1200_FF.lib"
built     = "$grade/views/sivash_dcb_1200_FF.lib"

# ==========================================================================
# Clock crossings of releases 1.0 to 1.3
# ==========================================================================
# The start flag travels with the page in the control word.
[[crossing]]
scheme = "qualified"
from   = ["u_apb_xing.control_start"]
reason = "held with the control word while its request toggle crosses, and taken only once its synchronised copy has changed"

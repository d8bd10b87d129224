# ----------------------------------------------------------------------------
# sivash_dcb_spare.toml
# Sign-off configuration of release 1.3, the grade with spares
# ----------------------------------------------------------------------------
include = ["signoff/sivash_dcb_spare.limits.toml", "signoff/sivash_dcb_common.toml"]
design  = "$grade/design.json"

# The grade's design description, with its clock periods, lies in the
# grade's build folder; the spare-cell layout and views in ECO 3's.
[vars]
grade  = "build/eco2"
layout = "build/eco3/flow"
spare  = "build/eco3"

# ==========================================================================
# Modes
# ==========================================================================
# The grade's constraints: spares change no clock, port or path.
[[mode]]
name = "func"
sdc  = ["constraints/func_1200.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==========================================================================
# Built files
# ==========================================================================
# The function is ECO 1's, so the equivalence check compares the layout's
# netlist with ECO 1's patched RTL synthesized with release 1.0's settings.
[files]
synth = "build/eco1/flow/1_synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ==========================================================================
# Frozen
# ==========================================================================
# Release 1.3 adds spare cells, their tie cells and tie nets to the routed
# release 1.2 and changes nothing else. Each kept item is what the parent
# or a later metal fix relies on.
[frozen]
start  = "build/eco2/flow/final.def"
keep   = [
  "ports",       # the parent's netlist connects every port by name
  "logic",       # the function is release 1.2's: spares drive nothing
  "placement",   # no cell of release 1.2 moves or goes; spares take fill and decap sites only
  "pins",        # the parent's wires end on the pin shapes of the LEF
  "pin_order",   # the link layer and the AXI router sit in the pin order
  "outline",     # the parent's floorplan holds the L and its notch
  "clock_tree",  # the parent's tree is balanced against the block's latencies
]
# Every wire and via of release 1.2 stays, so the timing and the clock-pin
# slew are those of 1.2 but for coupling to the tie wires.
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
# The spare cells, their tie cells and their tie nets are the ECO's own
# objects, all named spare_*, and nothing else may differ.
except = ["spare_*"]
reason = "release 1.3 places spare cells with tie-low inputs and open outputs on the fill sites of the routed release 1.2, whose abstract, pin order, clock tree and wires the parent and a later metal fix rely on, and takes its place without a change to the parent"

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
# models keep the grade's library names, as the parent takes 1.3 in place
# of 1.2.
[[rebuilt]]
committed = "views/sivash_dcb.lef"
built     = "$spare/views/sivash_dcb.lef"

[[rebuilt]]
committed = "views/1200/sivash_dcb_1200_SS.lib"
built     = "$spare/views/sivash_dcb_1200_SS.lib"

[[rebuilt]]
committed = "views/1200/sivash_dcb_1200_TT.lib"
built     = "$spare/views/sivash_dcb_1200_TT.lib"

[[rebuilt]]
committed = "views/1200/sivash_dcb_1200_FF.lib"
built     = "$spare/views/sivash_dcb_1200_FF.lib"

# ==========================================================================
# Clock crossings of releases 1.0 to 1.3
# ==========================================================================
# The start flag travels with the page in the control word.
[[crossing]]
scheme = "qualified"
from   = ["u_apb_xing.control_start"]
reason = "held with the control word while its request toggle crosses, and taken only once its synchronised copy has changed"

# ----------------------------------------------------------------------------
# sivash_dcb.toml
# Sign-off configuration of the bridge
# ----------------------------------------------------------------------------
include = ["signoff/sivash_dcb.limits.toml", "signoff/sivash_dcb_common.toml"]
design  = "design.json"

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
[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ==========================================================================
# Hand-off views
# ==========================================================================
# make views writes these from the routed database before each whole run.
[[rebuilt]]
committed = "views/sivash_dcb.lef"
built     = "build/views/sivash_dcb.lef"

[[rebuilt]]
committed = "views/sivash_dcb_SS.lib"
built     = "build/views/sivash_dcb_SS.lib"

[[rebuilt]]
committed = "views/sivash_dcb_TT.lib"
built     = "build/views/sivash_dcb_TT.lib"

[[rebuilt]]
committed = "views/sivash_dcb_FF.lib"
built     = "build/views/sivash_dcb_FF.lib"

# ==========================================================================
# Clock crossings of releases 1.0 to 1.3
# ==========================================================================
# The start flag travels with the page in the control word.
[[crossing]]
scheme = "qualified"
from   = ["u_apb_xing.control_start"]
reason = "held with the control word while its request toggle crosses, and taken only once its synchronised copy has changed"

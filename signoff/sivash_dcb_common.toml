# ----------------------------------------------------------------------------
# sivash_dcb_common.toml
# Sign-off settings shared by release 1.0, ECO 1 and the 1200 MHz grade
# ----------------------------------------------------------------------------
# clk_fab is divided from the same PLL outside the block and is timed with
# clk_core in one period, so the 2:1 crossing is synchronous.
related_clocks = [["clk_core", "clk_fab"]]

# Synthesis gives about 86,000 cells before scan and repair, so every tool
# gets twice its usual time-out.
patience = 2

# ==========================================================================
# Macros
# ==========================================================================
# The kit's 256x128 model ORs each write into the old word, and its 64x28
# model is an empty stub, so both run on the project's own models.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# ==========================================================================
# Scan
# ==========================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

# ==========================================================================
# Netlist structure
# ==========================================================================
[[allow]]
what   = "unread_input"
names  = ["axi_wlast"]
reason = "the slave counts the beats of each burst from AWLEN, so WLAST carries nothing that it needs"

[[allow]]
what   = "unread_input"
names  = ["h2d_req_opcode"]
reason = "every snoop opcode is answered as an invalidating snoop (interface specification, section 2.5)"

# ==========================================================================
# Clock crossings
# ==========================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n", "rst_fab_n", "rst_apb_n"]
stages = 3
reason = "asynchronous reset pins, each sampled by three flops of its own clock"

[[crossing]]
scheme = "synchroniser"
from   = [
  "u_apb_xing.control_request",
  "u_apb_xing.answer",
  "u_apb_xing.status_ack",
  "u_apb_xing.status_request",
  "u_apb_xing.restart",
]
reason = "request, acknowledge and restart toggles of the walker control and status handshakes"

[[crossing]]
scheme = "qualified"
from   = [
  "u_apb_xing.control_page",
  "u_apb_xing.status_echo",
  "u_apb_xing.status_busy",
  "u_apb_xing.status_done",
  "u_apb_xing.status_count",
]
reason = "words held while their request toggle crosses, and taken only once its synchronised copy has changed"

# ==========================================================================
# Port budgets of the project
# ==========================================================================
# The tester drives and strobes the scan ports in the middle of the cycle,
# so each side keeps half the period of the chain's clock in both modes.
[[timing.port]]
name       = ["scan_*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# In shift mode the functional ports keep the share of their clock's period
# that functional mode gives them.
[[timing.port]]
name       = ["d2h_*", "h2d_*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["axi_*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["apb_*"]
modes      = ["shift"]
input_ns   = [0.0, 5.0]
output_ns  = [0.0, 5.0]

# ==========================================================================
# Power
# ==========================================================================
# The parent grid feeds the M7 straps at its own via points. They are listed
# here as power.sources once the chip grid fixes their pitch, and until then
# the drop is taken from every M7 supply pin.

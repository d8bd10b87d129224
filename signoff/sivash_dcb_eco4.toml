# ----------------------------------------------------------------------------
# sivash_dcb_eco4.toml
# Sign-off configuration of release 1.4, the grade's repairs
# ----------------------------------------------------------------------------
include = ["signoff/sivash_dcb_eco4.limits.toml", "signoff/sivash_dcb_common.toml"]
design  = "$repair/design.json"

# The repaired copy's design description, with the grade's clock periods,
# and its layout lie in ECO 4's build folder.
[vars]
repair = "build/eco4"

# ==========================================================================
# Modes
# ==========================================================================
# The grade's constraints, with the crossings of release 1.4's handshakes
[[mode]]
name = "func"
sdc  = ["constraints/func_eco4.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_eco4.sdc"]

# ==========================================================================
# Built files
# ==========================================================================
# The equivalence check compares the layout's netlist with the repaired
# RTL synthesized with release 1.0's settings.
[files]
synth = "$repair/flow/1_synth.v"
def   = "$repair/flow/final.def"
gds   = "$repair/flow/final.gds"

# ==========================================================================
# Frozen
# ==========================================================================
# Release 1.4 changes the function of routed release 1.3 and keeps its
# abstract and the clock tree of release 1.3's registers. The registers that
# the repairs add or remove, their clock gates and the copies of those gates
# (named *_eco4*), and their leaf buffers (clkbuf_eco4_*) are the ECO's own.
[frozen]
start  = "build/eco3/flow/final.def"
keep   = [
  "ports",       # the parent's netlist connects every port by name
  "pins",        # the parent's wires end on the pin shapes of the LEF
  "pin_order",   # the link layer and the AXI router sit in the pin order
  "outline",     # the parent's floorplan holds the L and its notch
  "clock_tree",  # the parent's tree is balanced against the block's latencies
]
except = [
  "clkbuf_eco4_*",
  "*_eco4*",
  "u_rd_buf.g_slot*.line*",
  "u_rd_buf.line_*",
  "u_rd_buf.same_*",
  "u_rd_buf.slot_sent_match*",
  "u_fab_xing.read_head_addr*",
  "u_rd_buf.held_*",
  "u_rd_buf.slot_held*",
  "u_tracker.g_row*6*",
  "u_tracker.row_owner*",
  "u_tracker.row_owned*",
  "u_tracker.row_busy*",
  "u_tracker.search_row*",
  "u_tracker.decide_row*",
  "u_tracker.wait_older*",
  "u_apb_xing.*",
  "u_apb_regs.*",
  "u_bias_walker.walk_done*",
  # Release 1.3's clock drivers that the clock-pin slew repair resized or
  # swapped to SLVT, each in its place, on its own net
  "clkbuf_0__031321_",
  "clkbuf_0__031330_",
  "clkbuf_0__031332_",
  "clkbuf_0__031346_",
  "clkbuf_0__031444_",
  "clkbuf_0__031462_",
  "clkbuf_0__031463_",
  "clkbuf_0__031490_",
  "clkbuf_0__031492_",
  "clkbuf_0__031504_",
  "clkbuf_0__031515_",
  "u_tracker.u_cam.g_entry[58].u_gate.u_icg",
  "u_tracker.g_row[4].u_gate.u_icg",
  "u_tracker.g_row[19].u_gate.u_icg",
  "u_tracker.g_row[25].u_gate.u_icg",
  "u_tracker.g_row[49].u_gate.u_icg",
]
reason = "ECO 4 repairs read order, the walker's start and status crossing and the byte-enable rows on the routed release 1.3, whose abstract and clock latencies the parent uses, and gives release 1.3's clock nets over the slew guard stronger drivers"

# ==========================================================================
# Goals of release 1.1
# ==========================================================================
[[goal]]
figure = "bench_held_go_write_lines_per_kcycle"
min    = 1000

[[goal]]
figure = "late_combined"
value  = "bench_late_combined_write_lines_per_kcycle"

# ==========================================================================
# Goals of release 1.4
# ==========================================================================
# Reads of distinct lines whose low 16 line address bits meet, in two
# streams 4 MiB apart and at random addresses, at the read rate
[[goal]]
figure = "bench_two_stream_read_lines_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_random_read_lines_per_kcycle"
min    = 1000

# ==========================================================================
# Hand-off views
# ==========================================================================
# The LEF is release 1.0's, since pins and outline are frozen. The timing
# models are release 1.4's own, under the grade's library names.
[[rebuilt]]
committed = "views/sivash_dcb.lef"
built     = "$repair/views/sivash_dcb.lef"

[[rebuilt]]
committed = "views/eco4/sivash_dcb_1200_SS.lib"
built     = "$repair/views/sivash_dcb_1200_SS.lib"

[[rebuilt]]
committed = "views/eco4/sivash_dcb_1200_TT.lib"
built     = "$repair/views/sivash_dcb_1200_TT.lib"

[[rebuilt]]
committed = "views/eco4/sivash_dcb_1200_FF.lib"
built     = "$repair/views/sivash_dcb_1200_FF.lib"

# ==========================================================================
# Clock crossings of release 1.4
# ==========================================================================
# A DONE clear is a request of its own, and the core's DONE goes back with
# the restart answer.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_xing.clear_request"]
reason = "DONE clear request, a level held until the core's acknowledge comes back in a status word"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_xing.answer_done", "u_apb_xing.status_clear_echo"]
reason = "the pclk side's DONE, held while the restart answer crosses, and the clear's echo, held in the status word"

# ----------------------------------------------------------------------------
# read_buffer.tcl
# Two-cycle line compare of release 1.4's read buffer
# ----------------------------------------------------------------------------

# The crossing's head line and the slots' stored lines change only at the
# end of fab_phase cycles, and same_head loads only at the end of one, so
# each compare has two core cycles. The bench asserts both conditions on
# every edge of every run (dcb_same_head_probe).
set compare_starts [get_cells {u_fab_xing.read_head_addr[*]$* u_rd_buf.g_slot[*].line[*]$*}]
set compare_ends   [get_cells {u_rd_buf.same_head[*]$*}]

set_multicycle_path 2 -setup -from $compare_starts -to $compare_ends
set_multicycle_path 1 -hold  -from $compare_starts -to $compare_ends

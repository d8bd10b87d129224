// ----------------------------------------------------------------------------
// dcb_rtl_probes.sv
// Read-only checks and figures bound into RTL units
// ----------------------------------------------------------------------------
// Sign-off builds its bench without these, because they reach inside the
// design, and its mutant and netlist builds have no units to bind to.

// ============================================================================
// Snoop responder: hold queue pointer
// ============================================================================
module dcb_snoop_hold_probe
  import dcb_tb_pkg::*;
#(
  parameter int HOLD_DEPTH = 3
) (
  input logic       clk_core,
  input logic       core_reset,
  input logic [1:0] hold_head
);

  // A random start leaves the pointer unknown until the first reset.
  bit reset_seen = 1'b0;

  always @(posedge clk_core) begin
    reset_seen <= reset_seen | core_reset;
  end

  hold_head_in_range: assert property (@(posedge clk_core) disable iff (core_reset || !reset_seen)
                                       int'(hold_head) < HOLD_DEPTH)
    else bench_fail($sformatf("snoop_resp hold_head is %0d, the hold queue has %0d places", hold_head, HOLD_DEPTH));

endmodule

bind snoop_resp dcb_snoop_hold_probe #(.HOLD_DEPTH(HOLD_DEPTH)) u_hold_probe (.*);

// ============================================================================
// Tracker: entries held by DMA writes during a walk
// ============================================================================
module dcb_walk_share_probe
  import dcb_pkg::*;
  import dcb_tb_pkg::*;
#(
  parameter int DEPTH   = TRACKER_DEPTH,
  parameter int COUNT_W = 7
) (
  input logic               clk_core,
  input logic               core_reset,
  input logic               walk_active,
  input logic [DEPTH-1:0]   entry_valid,
  input logic [DEPTH-1:0]   entry_write,
  input logic [COUNT_W-1:0] writes_reserved
);

  localparam int WRITE_LIMIT = DEPTH - WALK_OUTSTANDING;

  int     writes;
  int     walks;
  int     writes_most;
  int     writes_capped;
  int     reserved_capped;
  int     walks_most;
  longint walk_begin;
  longint capped_at;
  bit     active_before = 1'b0;

  assign writes = $countones(entry_valid & entry_write);
  assign walks  = $countones(entry_valid & ~entry_write);

  always @(posedge clk_core) begin
    if (core_reset) begin
      active_before = 1'b0;
    end else if (walk_active) begin
      if (!active_before) begin
        walk_begin      = now_cycle;
        writes_most     = 0;
        writes_capped   = 0;
        reserved_capped = 0;
        walks_most      = 0;
        capped_at       = -1;
      end
      writes_most = (writes > writes_most) ? writes : writes_most;
      walks_most  = (walks > walks_most) ? walks : walks_most;
      if (capped_at < 0 && writes <= WRITE_LIMIT) begin
        capped_at = now_cycle;
      end
      if (capped_at >= 0) begin
        writes_capped   = (writes > writes_capped) ? writes : writes_capped;
        reserved_capped = (int'(writes_reserved) > reserved_capped) ? int'(writes_reserved) : reserved_capped;
      end
      if (walks > WALK_OUTSTANDING) begin
        bench_fail($sformatf("tracker holds %0d walk entries", walks));
      end
      active_before = 1'b1;
    end else if (active_before) begin
      $display("PROBE walk of %0d core cycles: DMA writes held up to %0d entries, at most %0d (reserved %0d) from core cycle %0d of the walk on, walker up to %0d",
               now_cycle - walk_begin, writes_most, writes_capped, reserved_capped, capped_at - walk_begin,
               walks_most);
      if (writes_capped > WRITE_LIMIT || reserved_capped > WRITE_LIMIT) begin
        bench_fail($sformatf("DMA writes held %0d entries (reserved %0d) during a walk, the limit is %0d",
                             writes_capped, reserved_capped, WRITE_LIMIT));
      end
      active_before = 1'b0;
    end
  end

endmodule

bind tracker dcb_walk_share_probe #(.DEPTH(DEPTH), .COUNT_W(COUNT_W)) u_walk_share_probe (.*);

// ============================================================================
// Write buffer: highest slot taken
// ============================================================================
// Slots are taken lowest first and a line holds one only while its entry or
// its pull is outstanding, so the upper groups stay unused.
module dcb_write_slot_probe
  import dcb_pkg::*;
  import dcb_tb_pkg::*;
(
  input logic              clk_core,
  input logic              line_accept,
  input logic [SLOT_W-1:0] free_slot
);

  int group_most = -1;

  always @(posedge clk_core) begin
    if (line_accept && int'(free_slot) / 16 > group_most) begin
      group_most = int'(free_slot) / 16;
      $display("PROBE write buffer: slot group %0d first taken at core cycle %0d", group_most, now_cycle);
    end
  end

endmodule

bind wr_buf dcb_write_slot_probe u_write_slot_probe (.*);

// ============================================================================
// Read buffer: class tail read ahead of its line
// ============================================================================
module dcb_read_tail_probe
  import dcb_tb_pkg::*;
(
  input logic clk_core,
  input logic core_reset,
  input logic line_valid,
  input logic fab_phase,
  input logic tail_known
);

  int misses = 0;

  always @(posedge clk_core) begin
    if (!core_reset && line_valid && fab_phase && !tail_known) begin
      misses++;
      if (misses == 1) begin
        $display("PROBE read buffer: line offered before its class tail was read, core cycle %0d", now_cycle);
      end
    end
  end

endmodule

bind rd_buf dcb_read_tail_probe u_read_tail_probe (.*);

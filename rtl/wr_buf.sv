// ----------------------------------------------------------------------------
// wr_buf.sv
// Write data buffer and D2H data sender
// ----------------------------------------------------------------------------
module wr_buf
  import dcb_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   core_reset,
  input  logic                   fab_phase,
  input  logic                   scan_en,

  // Lines from the crossing
  input  logic                   line_valid,
  output logic                   line_ready,
  input  logic [LINE_ADDR_W-1:0] line_addr,
  input  logic [DATA_W-1:0]      line_data,
  input  logic [BE_W-1:0]        line_strb,
  input  logic [AXI_ID_W-1:0]    line_id,
  input  logic [TAG_W-1:0]       line_tag,
  input  logic                   line_last,
  input  logic                   line_evict,

  // Write headers to the tracker
  output logic                   write_req_valid,
  input  logic                   write_req_ready,
  output logic [LINE_ADDR_W-1:0] write_req_addr,
  output logic [AXI_ID_W-1:0]    write_req_id,
  output logic [TAG_W-1:0]       write_req_tag,
  output logic                   write_req_last,
  output logic                   write_req_evict,
  output logic [SLOT_W-1:0]      write_req_slot,
  output logic [BE_W-1:0]        write_req_strb,

  // Write pulls from the tracker
  input  logic                   pull_valid,
  output logic                   pull_ready,
  input  logic [SLOT_W-1:0]      pull_slot,
  input  logic [UQID_W-1:0]      pull_uqid,
  input  logic [BE_W-1:0]        pull_be,

  // D2H data to the link interface
  output logic                   link_data_valid,
  input  logic                   link_data_ready,
  output logic [UQID_W-1:0]      link_data_uqid,
  output logic [BE_W-1:0]        link_data_be,
  output logic [DATA_W-1:0]      link_data_payload
);

  localparam int BANKS       = 4;
  localparam int BANK_W      = DATA_W / BANKS;
  localparam int GROUPS      = SLOT_COUNT / 16;
  localparam int PULL_DEPTH  = 4;
  localparam int PULL_W      = SLOT_W + UQID_W + BE_W;
  localparam int PULL_PTR_W  = $clog2(PULL_DEPTH);

  // ==========================================================================
  // Free slots
  // ==========================================================================
  // The lowest free slot is registered every cycle. A slot is taken only in
  // the write phase, so the value used there always comes from a bitmap that
  // already shows the slot taken one fabric cycle before.
  logic [SLOT_COUNT-1:0] slot_free;
  logic [SLOT_W-1:0]     free_slot;
  logic                  free_slot_valid;
  logic [GROUPS-1:0]     group_has_free;
  logic [3:0]            group_first [GROUPS];
  logic [3:0]            first_group;
  logic                  line_accept;
  logic                  pull_launch;
  logic [SLOT_W-1:0]     launch_slot;

  // Index of the lowest set bit, found by quads to keep the depth low
  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    logic [2:0] quad_any;
    logic [1:0] quad;
    logic [2:0] chosen;
    for (int index = 0; index < 3; index++) begin
      quad_any[index] = |bits[4*index +: 4];
    end
    quad   = quad_any[0] ? 2'd0 : quad_any[1] ? 2'd1 : quad_any[2] ? 2'd2 : 2'd3;
    chosen = bits[4*quad +: 3];
    return {quad, chosen[0] ? 2'd0 : chosen[1] ? 2'd1 : chosen[2] ? 2'd2 : 2'd3};
  endfunction

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_has_free[group] = |slot_free[16*group +: 16];
      group_first[group]    = lowest_of_16(slot_free[16*group +: 16]);
    end
  end

  assign first_group = lowest_of_16(group_has_free);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      slot_free       <= '1;
      free_slot_valid <= 1'b0;
    end else begin
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        if (line_accept & (free_slot == SLOT_W'(slot))) begin
          slot_free[slot] <= 1'b0;
        end
        if (pull_launch & (launch_slot == SLOT_W'(slot))) begin
          slot_free[slot] <= 1'b1;
        end
      end
      free_slot_valid <= |group_has_free;
    end
  end

  always_ff @(posedge clk_core) begin
    free_slot <= {first_group, group_first[first_group]};
  end

  // ==========================================================================
  // Line acceptance
  // ==========================================================================
  assign write_req_valid = line_valid & fab_phase & free_slot_valid & ~core_reset;
  assign line_ready      = fab_phase & free_slot_valid & write_req_ready & ~core_reset;
  assign line_accept     = line_valid & line_ready;

  assign write_req_addr  = line_addr;
  assign write_req_id    = line_id;
  assign write_req_tag   = line_tag;
  assign write_req_last  = line_last;
  assign write_req_evict = line_evict;
  assign write_req_slot  = free_slot;
  assign write_req_strb  = line_strb;

  // ==========================================================================
  // Pull queue
  // ==========================================================================
  // A pull that finds the queue empty in a read phase goes straight to the
  // macro address, which keeps a write pull within the six-cycle budget.
  logic [PULL_W-1:0]     pull_entry [PULL_DEPTH];
  logic [PULL_PTR_W-1:0] pull_in_pointer;
  logic [PULL_PTR_W-1:0] pull_out_pointer;
  logic [PULL_PTR_W:0]   pull_count;
  logic                  pull_queued;
  logic                  pull_bypass;
  logic                  pull_push;
  logic                  pull_pop;
  logic                  output_free;
  logic [SLOT_W-1:0]     head_slot;
  logic [UQID_W-1:0]     head_uqid;
  logic [BE_W-1:0]       head_be;
  logic [UQID_W-1:0]     launch_uqid;
  logic [BE_W-1:0]       launch_be;

  assign pull_ready  = (pull_count != (PULL_PTR_W+1)'(PULL_DEPTH)) & ~core_reset;
  assign pull_queued = pull_count != '0;
  assign output_free = ~link_data_valid | link_data_ready;
  assign pull_launch = ~fab_phase & (pull_queued | pull_valid) & output_free & ~core_reset;
  assign pull_bypass = pull_launch & ~pull_queued;
  assign pull_push   = pull_valid & pull_ready & ~pull_bypass;
  assign pull_pop    = pull_launch & pull_queued;

  assign {head_slot, head_uqid, head_be} = pull_entry[pull_out_pointer];

  assign launch_slot = pull_queued ? head_slot : pull_slot;
  assign launch_uqid = pull_queued ? head_uqid : pull_uqid;
  assign launch_be   = pull_queued ? head_be : pull_be;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      pull_in_pointer  <= '0;
      pull_out_pointer <= '0;
      pull_count       <= '0;
    end else begin
      if (pull_push) begin
        pull_in_pointer <= pull_in_pointer + 1'b1;
      end
      if (pull_pop) begin
        pull_out_pointer <= pull_out_pointer + 1'b1;
      end
      pull_count <= pull_count + (PULL_PTR_W+1)'(pull_push) - (PULL_PTR_W+1)'(pull_pop);
    end
  end

  for (genvar entry = 0; entry < PULL_DEPTH; entry++) begin : g_pull_entry
    logic              entry_clk;
    logic [PULL_W-1:0] value;

    dcb_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (pull_push & (pull_in_pointer == PULL_PTR_W'(entry))),
      .test_enable (scan_en),
      .reset       (core_reset),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {pull_slot, pull_uqid, pull_be};
    end

    assign pull_entry[entry] = value;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================
  // Lines are written in the write phase (fab_phase high) and pulled lines
  // are read in the other one. Each bank holds 128 bits of every line.
  logic              bank_enable;
  logic [SLOT_W-1:0] bank_address;
  logic [DATA_W-1:0] bank_rdata;

  assign bank_enable  = fab_phase ? line_accept : pull_launch;
  assign bank_address = fab_phase ? free_slot : launch_slot;

  dcb_sram_256x128 u_bank [BANKS-1:0] (
    .clk    (clk_core),
    .enable (bank_enable),
    .write  (fab_phase),
    .addr   (bank_address),
    .wdata  (line_data),
    .rdata  (bank_rdata)
  );

  // ==========================================================================
  // D2H data register
  // ==========================================================================
  logic read_pending;
  logic meta_clk;
  logic payload_clk;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      read_pending    <= 1'b0;
      link_data_valid <= 1'b0;
    end else begin
      read_pending <= pull_launch;
      if (read_pending) begin
        link_data_valid <= 1'b1;
      end else if (link_data_ready) begin
        link_data_valid <= 1'b0;
      end
    end
  end

  dcb_clock_gate u_meta_gate (
    .clk         (clk_core),
    .enable      (pull_launch),
    .test_enable (scan_en),
    .reset       (core_reset),
    .gated_clk   (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    link_data_uqid <= launch_uqid;
    link_data_be   <= launch_be;
  end

  dcb_clock_gate u_payload_gate (
    .clk         (clk_core),
    .enable      (read_pending),
    .test_enable (scan_en),
    .reset       (core_reset),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    link_data_payload <= bank_rdata;
  end

endmodule

// ----------------------------------------------------------------------------
// axi_slave.sv
// AXI4 slave splitting bursts into 64-byte lines
// ----------------------------------------------------------------------------
module axi_slave
  import dcb_pkg::*;
(
  input  logic                   clk_fab,
  input  logic                   fab_reset,
  input  logic                   scan_en,

  // AXI4 write address
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [AXI_ID_W-1:0]    axi_awid,
  input  logic [AXI_ADDR_W-1:0]  axi_awaddr,
  input  logic [7:0]             axi_awlen,
  input  logic [2:0]             axi_awsize,
  input  logic [1:0]             axi_awburst,
  input  logic [0:0]             axi_awuser,

  // AXI4 write data
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [DATA_W-1:0]      axi_wdata,
  input  logic [BE_W-1:0]        axi_wstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   axi_wlast,
  /* verilator lint_on UNUSEDSIGNAL */

  // AXI4 write response
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [AXI_ID_W-1:0]    axi_bid,
  output logic [1:0]             axi_bresp,

  // AXI4 read address
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [AXI_ID_W-1:0]    axi_arid,
  input  logic [AXI_ADDR_W-1:0]  axi_araddr,
  input  logic [7:0]             axi_arlen,
  input  logic [2:0]             axi_arsize,
  input  logic [1:0]             axi_arburst,

  // AXI4 read data
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [AXI_ID_W-1:0]    axi_rid,
  output logic [DATA_W-1:0]      axi_rdata,
  output logic [1:0]             axi_rresp,
  output logic                   axi_rlast,

  // Write lines to the crossing
  output logic                   write_line_valid,
  input  logic                   write_line_ready,
  output logic [LINE_ADDR_W-1:0] write_line_addr,
  output logic [DATA_W-1:0]      write_line_data,
  output logic [BE_W-1:0]        write_line_strb,
  output logic [AXI_ID_W-1:0]    write_line_id,
  output logic [TAG_W-1:0]       write_line_tag,
  output logic                   write_line_last,
  output logic                   write_line_evict,

  // Read lines to the crossing
  output logic                   read_line_valid,
  input  logic                   read_line_ready,
  output logic [LINE_ADDR_W-1:0] read_line_addr,
  output logic [AXI_ID_W-1:0]    read_line_id,
  output logic                   read_line_last,
  output logic                   read_line_error,

  // Retires from the crossing
  input  logic                   retire_valid,
  input  logic [TAG_W-1:0]       retire_tag,

  // Read data from the crossing
  input  logic                   read_data_valid,
  output logic                   read_data_ready,
  input  logic [DATA_W-1:0]      read_data_data,
  input  logic [AXI_ID_W-1:0]    read_data_id,
  input  logic                   read_data_last,
  input  logic                   read_data_error
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int ADDRESS_W = LINE_ADDR_W + 8 + AXI_ID_W + 1;
  localparam int WRITE_W   = DATA_W + BE_W;
  localparam int COUNT_W   = TAG_W + 1;

  // A burst is split into lines when its size is 64 bytes, its type is INCR,
  // it starts on a line and it stays inside one 4 KB page.
  function automatic logic burst_supported(input logic [11:0] address,
                                           input logic [7:0]  length,
                                           input logic [2:0]  size,
                                           input logic [1:0]  burst);
    return (size == 3'd6) && (burst == 2'd1) && (address[5:0] == 6'd0) && (length[7:6] == 2'd0) &&
           (({1'b0, address[11:6]} + {1'b0, length[5:0]}) < 7'd64);
  endfunction

  // ==========================================================================
  // Write address skid buffer and burst tags
  // ==========================================================================
  // A tag is taken when AW is accepted and comes back when its B leaves.
  // Tags are handed out and returned in AW order.
  logic                     aw_ready;
  logic [1:0]               aw_valid;
  logic                     aw_in;
  logic                     aw_out;
  logic [1:0]               aw_count_next;
  logic [ADDRESS_W-1:0]     aw_entry [2];
  logic [TAG_W-1:0]         aw_entry_tag [2];
  logic                     aw_entry_supported [2];
  logic                     aw_push;
  logic                     aw_pop;
  logic [TAG_W-1:0]         tag_next;
  logic [TAG_W-1:0]         tag_oldest;
  logic [COUNT_W-1:0]       tags_in_use;
  logic [COUNT_W-1:0]       tags_in_use_next;
  logic                     b_load;
  logic                     aw_supported;

  assign axi_awready  = aw_ready & ~fab_reset;
  assign aw_push      = axi_awvalid & axi_awready;
  assign aw_supported = burst_supported(axi_awaddr[11:0], axi_awlen, axi_awsize, axi_awburst);

  always_comb begin
    aw_count_next    = 2'(aw_valid[0]) + 2'(aw_valid[1]) + 2'(aw_push) - 2'(aw_pop);
    tags_in_use_next = tags_in_use + COUNT_W'(aw_push) - COUNT_W'(b_load);
  end

  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      aw_ready    <= 1'b0;
      aw_valid    <= 2'b00;
      aw_in       <= 1'b0;
      aw_out      <= 1'b0;
      tag_next    <= '0;
      tags_in_use <= '0;
    end else begin
      aw_ready    <= (aw_count_next != 2'd2) & (tags_in_use_next != COUNT_W'(BURST_TAGS));
      tags_in_use <= tags_in_use_next;
      if (aw_push) begin
        aw_valid[aw_in] <= 1'b1;
        aw_in           <= ~aw_in;
        tag_next        <= tag_next + 1'b1;
      end
      if (aw_pop) begin
        aw_valid[aw_out] <= 1'b0;
        aw_out           <= ~aw_out;
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (aw_push & (aw_in == 1'(entry))) begin
        aw_entry[entry]           <= {axi_awaddr[AXI_ADDR_W-1:6], axi_awlen, axi_awid, axi_awuser[0]};
        aw_entry_tag[entry]       <= tag_next;
        aw_entry_supported[entry] <= aw_supported;
      end
    end
  end

  // ==========================================================================
  // Write data skid buffer
  // ==========================================================================
  // W beats may come before their AW and wait here.
  logic               w_ready;
  logic [1:0]         w_valid;
  logic               w_in;
  logic               w_out;
  logic [1:0]         w_count_next;
  logic [WRITE_W-1:0] w_entry [2];
  logic               w_push;
  logic               w_pop;

  assign axi_wready = w_ready & ~fab_reset;
  assign w_push     = axi_wvalid & axi_wready;

  always_comb begin
    w_count_next = 2'(w_valid[0]) + 2'(w_valid[1]) + 2'(w_push) - 2'(w_pop);
  end

  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      w_ready <= 1'b0;
      w_valid <= 2'b00;
      w_in    <= 1'b0;
      w_out   <= 1'b0;
    end else begin
      w_ready <= w_count_next != 2'd2;
      if (w_push) begin
        w_valid[w_in] <= 1'b1;
        w_in          <= ~w_in;
      end
      if (w_pop) begin
        w_valid[w_out] <= 1'b0;
        w_out          <= ~w_out;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_w_entry
    logic               entry_clk;
    logic [WRITE_W-1:0] value;

    dcb_clock_gate u_gate (
      .clk         (clk_fab),
      .enable      (w_push & (w_in == 1'(entry))),
      .test_enable (scan_en),
      .reset       (fab_reset),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {axi_wdata, axi_wstrb};
    end

    assign w_entry[entry] = value;
  end

  // ==========================================================================
  // Write lines
  // ==========================================================================
  // One W beat is used per fabric cycle. Beats of an unsupported burst are
  // taken and dropped. WLAST is not used, the beat count of AW ends a burst.
  logic [LINE_ADDR_W-1:0] burst_line;
  logic [7:0]             burst_length;
  logic [AXI_ID_W-1:0]    burst_id;
  logic                   burst_evict;
  logic                   burst_supported_head;
  logic [TAG_W-1:0]       burst_tag;
  logic [7:0]             write_beat;
  logic                   write_beat_last;
  logic                   write_line_free;
  logic                   write_line_load;
  logic                   write_line_clk;
  logic [DATA_W-1:0]      w_head_data;
  logic [BE_W-1:0]        w_head_strb;

  assign {burst_line, burst_length, burst_id, burst_evict} = aw_entry[aw_out];
  assign burst_tag            = aw_entry_tag[aw_out];
  assign burst_supported_head = aw_entry_supported[aw_out];
  assign {w_head_data, w_head_strb} = w_entry[w_out];

  assign write_beat_last = write_beat == burst_length;
  assign write_line_free = ~write_line_valid | write_line_ready;
  assign w_pop           = aw_valid[aw_out] & w_valid[w_out] & (~burst_supported_head | write_line_free) & ~fab_reset;
  assign aw_pop          = w_pop & write_beat_last;
  assign write_line_load = w_pop & burst_supported_head;

  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      write_beat       <= '0;
      write_line_valid <= 1'b0;
    end else begin
      if (w_pop) begin
        write_beat <= write_beat_last ? 8'd0 : write_beat + 8'd1;
      end
      if (write_line_load) begin
        write_line_valid <= 1'b1;
      end else if (write_line_ready) begin
        write_line_valid <= 1'b0;
      end
    end
  end

  dcb_clock_gate u_write_line_gate (
    .clk         (clk_fab),
    .enable      (write_line_load),
    .test_enable (scan_en),
    .reset       (fab_reset),
    .gated_clk   (write_line_clk)
  );

  always_ff @(posedge write_line_clk) begin
    write_line_addr  <= {burst_line[LINE_ADDR_W-1:6], burst_line[5:0] + write_beat[5:0]};
    write_line_data  <= w_head_data;
    write_line_strb  <= w_head_strb;
    write_line_id    <= burst_id;
    write_line_tag   <= burst_tag;
    write_line_last  <= write_beat_last;
    write_line_evict <= burst_evict;
  end

  // ==========================================================================
  // Tag table and write responses
  // ==========================================================================
  // Each tag counts the lines of its burst that have not retired. Its B is
  // given once all W beats are in and the count is zero, oldest tag first.
  logic [AXI_ID_W-1:0] tag_id         [BURST_TAGS];
  logic                tag_error      [BURST_TAGS];
  logic [6:0]          tag_lines      [BURST_TAGS];
  logic [BURST_TAGS-1:0] tag_done;
  logic [BURST_TAGS-1:0] tag_complete;
  logic [6:0]          retire_remaining;
  logic                retire_take;
  logic                b_valid;

  // The tag entry is written one cycle after AW is accepted, which keeps the
  // AXI inputs off the 64 entries. No retire or B can name it that early.
  logic                tag_init;
  logic [TAG_W-1:0]    tag_init_tag;
  logic [AXI_ID_W-1:0] tag_init_id;
  logic                tag_init_supported;
  logic [6:0]          tag_init_lines;

  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      tag_init <= 1'b0;
    end else begin
      tag_init <= aw_push;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (aw_push) begin
      tag_init_tag       <= tag_next;
      tag_init_id        <= axi_awid;
      tag_init_supported <= aw_supported;
      tag_init_lines     <= {1'b0, axi_awlen[5:0]} + 7'd1;
    end
  end

  assign retire_take      = retire_valid & ~fab_reset;
  assign retire_remaining = tag_lines[retire_tag] - 7'd1;

  always_comb begin
    for (int tag = 0; tag < BURST_TAGS; tag++) begin
      tag_complete[tag] = tag_done[tag] & (tag_lines[tag] == 7'd0);
    end
  end

  assign b_load     = tag_complete[tag_oldest] & (~b_valid | axi_bready) & ~fab_reset;
  assign axi_bvalid = b_valid & ~fab_reset;

  for (genvar tag = 0; tag < BURST_TAGS; tag++) begin : g_tag
    logic                tag_clk;
    logic [AXI_ID_W-1:0] id;
    logic                error;

    dcb_clock_gate u_gate (
      .clk         (clk_fab),
      .enable      (tag_init & (tag_init_tag == TAG_W'(tag))),
      .test_enable (scan_en),
      .reset       (fab_reset),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      id    <= tag_init_id;
      error <= ~tag_init_supported;
    end

    assign tag_id[tag]    = id;
    assign tag_error[tag] = error;
  end

  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      tag_done <= '0;
      for (int tag = 0; tag < BURST_TAGS; tag++) begin
        tag_lines[tag] <= '0;
      end
    end else begin
      for (int tag = 0; tag < BURST_TAGS; tag++) begin
        if (tag_init & (tag_init_tag == TAG_W'(tag))) begin
          tag_lines[tag] <= tag_init_supported ? tag_init_lines : 7'd0;
        end
        if (retire_take & (retire_tag == TAG_W'(tag))) begin
          tag_lines[tag] <= retire_remaining;
        end
        if (aw_pop & (burst_tag == TAG_W'(tag))) begin
          tag_done[tag] <= 1'b1;
        end
        if (b_load & (tag_oldest == TAG_W'(tag))) begin
          tag_done[tag] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      tag_oldest <= '0;
      b_valid    <= 1'b0;
    end else begin
      if (b_load) begin
        tag_oldest <= tag_oldest + 1'b1;
        b_valid    <= 1'b1;
      end else if (axi_bready) begin
        b_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    if (b_load) begin
      axi_bid   <= tag_id[tag_oldest];
      axi_bresp <= tag_error[tag_oldest] ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // ==========================================================================
  // Read address skid buffer
  // ==========================================================================
  logic                 ar_ready;
  logic [1:0]           ar_valid;
  logic                 ar_in;
  logic                 ar_out;
  logic [1:0]           ar_count_next;
  logic [ADDRESS_W-1:0] ar_entry [2];
  logic                 ar_push;
  logic                 ar_pop;

  assign axi_arready = ar_ready & ~fab_reset;
  assign ar_push     = axi_arvalid & axi_arready;

  always_comb begin
    ar_count_next = 2'(ar_valid[0]) + 2'(ar_valid[1]) + 2'(ar_push) - 2'(ar_pop);
  end

  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      ar_ready <= 1'b0;
      ar_valid <= 2'b00;
      ar_in    <= 1'b0;
      ar_out   <= 1'b0;
    end else begin
      ar_ready <= ar_count_next != 2'd2;
      if (ar_push) begin
        ar_valid[ar_in] <= 1'b1;
        ar_in           <= ~ar_in;
      end
      if (ar_pop) begin
        ar_valid[ar_out] <= 1'b0;
        ar_out           <= ~ar_out;
      end
    end
  end

  // The last field holds the supported flag, since reads have no user bit
  always_ff @(posedge clk_fab) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (ar_push & (ar_in == 1'(entry))) begin
        ar_entry[entry] <= {axi_araddr[AXI_ADDR_W-1:6],
                            axi_arlen,
                            axi_arid,
                            burst_supported(axi_araddr[11:0], axi_arlen, axi_arsize, axi_arburst)};
      end
    end
  end

  // ==========================================================================
  // Read lines
  // ==========================================================================
  // One burst is split at a time, while the skid buffer holds two more.
  // Beats of an unsupported burst still go out, marked as errors, so that
  // the read buffer keeps their place in the order of their ID.
  logic                   read_burst_valid;
  logic [LINE_ADDR_W-1:0] read_burst_line;
  logic [7:0]             read_burst_length;
  logic [AXI_ID_W-1:0]    read_burst_id;
  logic                   read_burst_supported;
  logic [7:0]             read_beat;
  logic                   read_beat_last;
  logic                   read_line_load;
  logic                   read_burst_done;

  assign read_beat_last  = read_beat == read_burst_length;
  assign read_line_load  = read_burst_valid & (~read_line_valid | read_line_ready) & ~fab_reset;
  assign read_burst_done = read_line_load & read_beat_last;
  assign ar_pop          = ar_valid[ar_out] & (~read_burst_valid | read_burst_done) & ~fab_reset;

  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      read_burst_valid <= 1'b0;
      read_beat        <= '0;
      read_line_valid  <= 1'b0;
    end else begin
      if (ar_pop) begin
        read_burst_valid <= 1'b1;
      end else if (read_burst_done) begin
        read_burst_valid <= 1'b0;
      end
      if (read_line_load) begin
        read_beat       <= read_beat_last ? 8'd0 : read_beat + 8'd1;
        read_line_valid <= 1'b1;
      end else if (read_line_ready) begin
        read_line_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    if (ar_pop) begin
      {read_burst_line, read_burst_length, read_burst_id, read_burst_supported} <= ar_entry[ar_out];
    end
  end

  always_ff @(posedge clk_fab) begin
    if (read_line_load) begin
      read_line_addr  <= {read_burst_line[LINE_ADDR_W-1:6], read_burst_line[5:0] + read_beat[5:0]};
      read_line_id    <= read_burst_id;
      read_line_last  <= read_beat_last;
      read_line_error <= ~read_burst_supported;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic read_data_load;
  logic read_data_clk;
  logic r_valid;

  assign read_data_ready = (~r_valid | axi_rready) & ~fab_reset;
  assign read_data_load  = read_data_valid & read_data_ready;
  assign axi_rvalid      = r_valid & ~fab_reset;

  always_ff @(posedge clk_fab) begin
    if (fab_reset) begin
      r_valid <= 1'b0;
    end else begin
      if (read_data_load) begin
        r_valid <= 1'b1;
      end else if (axi_rready) begin
        r_valid <= 1'b0;
      end
    end
  end

  dcb_clock_gate u_read_data_gate (
    .clk         (clk_fab),
    .enable      (read_data_load),
    .test_enable (scan_en),
    .reset       (fab_reset),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    axi_rid   <= read_data_id;
    axi_rdata <= read_data_data;
    axi_rresp <= read_data_error ? RESP_SLVERR : RESP_OKAY;
    axi_rlast <= read_data_last;
  end

endmodule

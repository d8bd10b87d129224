// ----------------------------------------------------------------------------
// link_if.sv
// Link channel pin registers and credit counters
// ----------------------------------------------------------------------------
module link_if
  import dcb_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   core_reset,
  input  logic                   scan_en,

  // D2H request
  output logic                   d2h_req_valid,
  output logic [2:0]             d2h_req_opcode,
  output logic [LINE_ADDR_W-1:0] d2h_req_addr,
  output logic [CQID_W-1:0]      d2h_req_cqid,
  input  logic                   d2h_req_credit,

  // D2H response
  output logic                   d2h_rsp_valid,
  output logic [1:0]             d2h_rsp_opcode,
  output logic [UQID_W-1:0]      d2h_rsp_uqid,
  input  logic                   d2h_rsp_credit,

  // D2H data
  output logic                   d2h_data_valid,
  output logic [UQID_W-1:0]      d2h_data_uqid,
  output logic [BE_W-1:0]        d2h_data_be,
  output logic [DATA_W-1:0]      d2h_data_payload,
  input  logic                   d2h_data_credit,

  // H2D request
  input  logic                   h2d_req_valid,
  input  logic [1:0]             h2d_req_opcode,
  input  logic [LINE_ADDR_W-1:0] h2d_req_addr,
  input  logic [UQID_W-1:0]      h2d_req_uqid,
  output logic                   h2d_req_credit,

  // H2D response
  input  logic                   h2d_rsp_valid,
  input  logic [1:0]             h2d_rsp_opcode,
  input  logic [CQID_W-1:0]      h2d_rsp_cqid,
  input  logic [UQID_W-1:0]      h2d_rsp_uqid,
  output logic                   h2d_rsp_credit,

  // H2D data
  input  logic                   h2d_data_valid,
  input  logic [CQID_W-1:0]      h2d_data_cqid,
  input  logic [DATA_W-1:0]      h2d_data_payload,
  output logic                   h2d_data_credit,

  // Requests from the tracker
  input  logic                   link_req_valid,
  output logic                   link_req_ready,
  input  logic [2:0]             link_req_opcode,
  input  logic [LINE_ADDR_W-1:0] link_req_addr,
  input  logic [CQID_W-1:0]      link_req_cqid,

  // Responses from the snoop responder
  input  logic                   link_rsp_valid,
  output logic                   link_rsp_ready,
  input  logic [1:0]             link_rsp_opcode,
  input  logic [UQID_W-1:0]      link_rsp_uqid,

  // Data from the write buffer
  input  logic                   link_data_valid,
  output logic                   link_data_ready,
  input  logic [UQID_W-1:0]      link_data_uqid,
  input  logic [BE_W-1:0]        link_data_be,
  input  logic [DATA_W-1:0]      link_data_payload,

  // Snoops to the snoop responder
  output logic                   snoop_valid,
  output logic [1:0]             snoop_opcode,
  output logic [LINE_ADDR_W-1:0] snoop_addr,
  output logic [UQID_W-1:0]      snoop_uqid,
  input  logic                   snoop_credit,

  // Responses to the tracker
  output logic                   h2d_rsp_line_valid,
  output logic [1:0]             h2d_rsp_line_opcode,
  output logic [CQID_W-1:0]      h2d_rsp_line_cqid,
  output logic [UQID_W-1:0]      h2d_rsp_line_uqid,

  // Read data to the read buffer
  output logic                   h2d_line_valid,
  output logic [CQID_W-1:0]      h2d_line_cqid,
  output logic [DATA_W-1:0]      h2d_line_payload,
  input  logic                   h2d_line_credit
);

  localparam int CHANNELS     = 3;
  localparam int CREDIT_W     = 6;
  localparam int HOLDOFF_W    = $clog2(LINK_HOLDOFF_CYCLES);
  localparam int MOST_CREDITS = (H2D_REQ_CREDITS > H2D_RSP_CREDITS)
                               ? ((H2D_REQ_CREDITS > H2D_DATA_CREDITS) ? H2D_REQ_CREDITS : H2D_DATA_CREDITS)
                               : ((H2D_RSP_CREDITS > H2D_DATA_CREDITS) ? H2D_RSP_CREDITS : H2D_DATA_CREDITS);
  localparam int RETURN_MAX   = MOST_CREDITS + LINK_HOLDOFF_CYCLES;
  localparam int RETURN_W     = $clog2(RETURN_MAX + 1);

  // Channel order in the credit arrays
  localparam int REQ  = 0;
  localparam int RSP  = 1;
  localparam int DATA = 2;

  localparam int INITIAL_CREDITS [CHANNELS] = '{H2D_REQ_CREDITS, H2D_RSP_CREDITS, H2D_DATA_CREDITS};

  // ==========================================================================
  // D2H credits
  // ==========================================================================
  logic [CHANNELS-1:0] credit_in;
  logic [CHANNELS-1:0] send;
  logic [CREDIT_W-1:0] credit_count [CHANNELS];

  assign link_req_ready  = credit_count[REQ] != '0;
  assign link_rsp_ready  = credit_count[RSP] != '0;
  assign link_data_ready = credit_count[DATA] != '0;

  assign send[REQ]  = link_req_valid & link_req_ready;
  assign send[RSP]  = link_rsp_valid & link_rsp_ready;
  assign send[DATA] = link_data_valid & link_data_ready;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      credit_in <= '0;
    end else begin
      credit_in[REQ]  <= d2h_req_credit;
      credit_in[RSP]  <= d2h_rsp_credit;
      credit_in[DATA] <= d2h_data_credit;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (core_reset) begin
        credit_count[channel] <= '0;
      end else begin
        credit_count[channel] <= credit_count[channel]
                               + CREDIT_W'(credit_in[channel])
                               - CREDIT_W'(send[channel]);
      end
    end
  end

  // ==========================================================================
  // D2H pin registers
  // ==========================================================================
  logic req_clock;
  logic rsp_clock;
  logic data_clock;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      d2h_req_valid  <= 1'b0;
      d2h_rsp_valid  <= 1'b0;
      d2h_data_valid <= 1'b0;
    end else begin
      d2h_req_valid  <= send[REQ];
      d2h_rsp_valid  <= send[RSP];
      d2h_data_valid <= send[DATA];
    end
  end

  // Message fields load only when sent and have no reset value
  dcb_clock_gate u_req_gate (
    .clk         (clk_core),
    .enable      (send[REQ]),
    .test_enable (scan_en),
    .reset       (core_reset),
    .gated_clk   (req_clock)
  );

  dcb_clock_gate u_rsp_gate (
    .clk         (clk_core),
    .enable      (send[RSP]),
    .test_enable (scan_en),
    .reset       (core_reset),
    .gated_clk   (rsp_clock)
  );

  dcb_clock_gate u_data_gate (
    .clk         (clk_core),
    .enable      (send[DATA]),
    .test_enable (scan_en),
    .reset       (core_reset),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge req_clock) begin
    d2h_req_opcode <= link_req_opcode;
    d2h_req_addr   <= link_req_addr;
    d2h_req_cqid   <= link_req_cqid;
  end

  always_ff @(posedge rsp_clock) begin
    d2h_rsp_opcode <= link_rsp_opcode;
    d2h_rsp_uqid   <= link_rsp_uqid;
  end

  always_ff @(posedge data_clock) begin
    d2h_data_uqid    <= link_data_uqid;
    d2h_data_be      <= link_data_be;
    d2h_data_payload <= link_data_payload;
  end

  // ==========================================================================
  // H2D capture registers
  // ==========================================================================
  logic line_clock;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      snoop_valid        <= 1'b0;
      h2d_rsp_line_valid <= 1'b0;
      h2d_line_valid     <= 1'b0;
    end else begin
      snoop_valid        <= h2d_req_valid;
      h2d_rsp_line_valid <= h2d_rsp_valid;
      h2d_line_valid     <= h2d_data_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    snoop_opcode        <= h2d_req_opcode;
    snoop_addr          <= h2d_req_addr;
    snoop_uqid          <= h2d_req_uqid;
    h2d_rsp_line_opcode <= h2d_rsp_opcode;
    h2d_rsp_line_cqid   <= h2d_rsp_cqid;
    h2d_rsp_line_uqid   <= h2d_rsp_uqid;
    h2d_line_cqid       <= h2d_data_cqid;
  end

  dcb_clock_gate u_line_gate (
    .clk         (clk_core),
    .enable      (h2d_data_valid),
    .test_enable (scan_en),
    .reset       (core_reset),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock) begin
    h2d_line_payload <= h2d_data_payload;
  end

  // ==========================================================================
  // H2D credit return
  // ==========================================================================
  logic [HOLDOFF_W-1:0] holdoff_count;
  logic                 holdoff_done;
  logic [CHANNELS-1:0]  credit_return;
  logic [CHANNELS-1:0]  credit_pulse;
  logic [RETURN_W-1:0]  credits_owed [CHANNELS];

  // The first credit reaches the pins LINK_HOLDOFF_CYCLES cycles after reset
  assign holdoff_done = holdoff_count == HOLDOFF_W'(LINK_HOLDOFF_CYCLES - 1);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      holdoff_count <= '0;
    end else if (~holdoff_done) begin
      holdoff_count <= holdoff_count + 1'b1;
    end
  end

  assign credit_return[REQ]  = snoop_credit;
  assign credit_return[RSP]  = h2d_rsp_line_valid;
  assign credit_return[DATA] = h2d_line_credit;

  // The initial credits are owed from reset and leave as consecutive pulses.
  // A data credit from the read buffer goes straight to the pin register,
  // which keeps the bridge's part of the H2D data credit loop at 2 cycles.
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      credit_pulse[channel] = holdoff_done & (credits_owed[channel] != '0);
    end
    credit_pulse[DATA] = holdoff_done & ((credits_owed[DATA] != '0) | credit_return[DATA]);
  end

  always_ff @(posedge clk_core) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (core_reset) begin
        credits_owed[channel] <= RETURN_W'(INITIAL_CREDITS[channel]);
      end else begin
        credits_owed[channel] <= credits_owed[channel]
                               + RETURN_W'(credit_return[channel])
                               - RETURN_W'(credit_pulse[channel]);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      h2d_req_credit  <= 1'b0;
      h2d_rsp_credit  <= 1'b0;
      h2d_data_credit <= 1'b0;
    end else begin
      h2d_req_credit  <= credit_pulse[REQ];
      h2d_rsp_credit  <= credit_pulse[RSP];
      h2d_data_credit <= credit_pulse[DATA];
    end
  end

endmodule
